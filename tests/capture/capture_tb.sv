`timescale 1ns/1ps

module capture_tb;
  localparam int Chains = 8;
  localparam int Width = 512;
  localparam int MaxLoads = 1024;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        field_start = 1'b0;
  logic        fs_req_ready = 1'b0;
  logic        fs_data_valid = 1'b0;
  logic [63:0] fs_data = '0;
  logic        px_ready = 1'b0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        fs_req_valid;
  logic [7:0]  fs_req_tile_x;
  logic [7:0]  fs_req_tile_y;
  logic        fs_data_ready;
  logic        px_valid;
  logic [29:0] px_data;
  logic        px_line_end;
  logic        px_field_end;

  // test_mode takes both resets past their synchronizers, and the tester holds them released
  khanka_dve dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .field_start   (field_start),
    .fs_req_valid  (fs_req_valid),
    .fs_req_ready  (fs_req_ready),
    .fs_req_tile_x (fs_req_tile_x),
    .fs_req_tile_y (fs_req_tile_y),
    .fs_data_valid (fs_data_valid),
    .fs_data_ready (fs_data_ready),
    .fs_data       (fs_data),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_line_end   (px_line_end),
    .px_field_end  (px_field_end),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // per load, the shift-in word of each chain (bit k at shift cycle k) and a control word
  logic [Width-1:0] load_words [MaxLoads * (Chains + 1)];
  logic [Width-1:0] expected_words [MaxLoads * Chains];
  logic [Width-1:0] mask_words [MaxLoads * Chains];
  logic [Width-1:0] unload [Chains];

  int loads;
  int shift_cycles;
  int unload_file;
  longint compared;
  longint wrong;
  int failed_loads;

  // one 40 ns shift cycle, scan_out read 10 ns after the falling edge
  task automatic shift(input int load);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = load < loads ? load_words[load * (Chains + 1) + chain][cycle] : 1'b0;
      #10;
      for (int chain = 0; chain < Chains; chain++) unload[chain][cycle] = scan_out[chain];
      #10;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #20;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
  endtask

  // scan_en falls and rises with both clocks low, 40 ns from each edge of one clock's pulse
  task automatic capture(input logic [1:0] which);
    scan_in = '0;
    #10;
    scan_en = 1'b0;
    #40;
    if (which == 2'd1) clk = 1'b1;
    if (which == 2'd2) cfg_clk = 1'b1;
    #20;
    clk = 1'b0;
    cfg_clk = 1'b0;
    #40;
    scan_en = 1'b1;
    #40;
  endtask

  task automatic compare(input int load);
    int errors;
    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $fwrite(unload_file, "%b\n", unload[chain]);
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        if (mask_words[load * Chains + chain][cycle]) begin
          compared++;
          if (unload[chain][cycle] !== expected_words[load * Chains + chain][cycle]) errors++;
        end
      end
    end
    if (errors != 0) begin
      failed_loads++;
      $display("capture: load %0d, %0d bits wrong", load, errors);
    end
    wrong += errors;
  endtask

  initial begin
    string load_name, expected_name, mask_name, unload_name;
    logic [Width-1:0] control;

    if (!$value$plusargs("loads=%d", loads) || !$value$plusargs("shift_cycles=%d", shift_cycles) ||
        !$value$plusargs("load_file=%s", load_name) || !$value$plusargs("expected_file=%s", expected_name) ||
        !$value$plusargs("mask_file=%s", mask_name) || !$value$plusargs("unload_file=%s", unload_name))
      $fatal(1, "capture: plusargs missing");
    if (loads < 1 || loads > MaxLoads || shift_cycles < 1 || shift_cycles > Width)
      $fatal(1, "capture: %0d loads of %0d shift cycles out of range", loads, shift_cycles);
    $readmemb(load_name, load_words, 0, loads * (Chains + 1) - 1);
    $readmemb(expected_name, expected_words, 0, loads * Chains - 1);
    $readmemb(mask_name, mask_words, 0, loads * Chains - 1);
    unload_file = $fopen(unload_name, "w");
    if (unload_file == 0) $fatal(1, "capture: cannot write %s", unload_name);

    // each load's shift also unloads the load before it
    compared = 0;
    wrong = 0;
    failed_loads = 0;
    #20;
    for (int load = 0; load <= loads; load++) begin
      for (int chain = 0; chain < Chains; chain++) unload[chain] = '0;
      if (load < loads) begin
        control = load_words[load * (Chains + 1) + Chains];
        // in the order that the load generator writes them
        {cfg_req, cfg_write, cfg_addr, cfg_wdata, field_start, fs_req_ready, fs_data_valid, fs_data,
         px_ready} = control[121:8];
      end
      shift(load);
      if (load > 0) compare(load - 1);
      if (load < loads) capture(control[1:0]);
    end
    $fclose(unload_file);

    $display("capture: %0d loads, %0d bits compared, %0d wrong", loads, compared, wrong);
    if (wrong == 0) $display("capture: PASS");
    else $error("capture: FAIL, %0d bits wrong in %0d loads", wrong, failed_loads);
    $finish;
  end
endmodule
