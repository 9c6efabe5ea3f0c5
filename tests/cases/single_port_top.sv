`timescale 1ns/1ps

module single_port_top;
  import khanka_pkg::*;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  // A scan entry holds both clocks low from their next rising edge on, and its case drives them.
  logic clocks_held = 1'b0;
  logic clk_stopped = 1'b0;
  logic cfg_clk_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "single_port_top: no +period_ns");
    forever begin
      #(period_ns / 2.0);
      if (clocks_held && !clk)
        break;
      clk = ~clk;
    end
    clk_stopped = 1'b1;
  end

  initial begin
    forever begin
      #10;
      if (clocks_held && !cfg_clk)
        break;
      cfg_clk = ~cfg_clk;
    end
    cfg_clk_stopped = 1'b1;
  end

  // dut
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        field_start = 1'b0;
  logic        fs_req_valid;
  logic        fs_req_ready = 1'b1;
  logic [7:0]  fs_req_tile_x;
  logic [7:0]  fs_req_tile_y;
  logic        fs_data_valid = 1'b0;
  logic        fs_data_ready;
  logic [63:0] fs_data = '0;
  logic        px_valid;
  logic        px_ready = 1'b1;
  logic [29:0] px_data;
  logic        px_line_end;
  logic        px_field_end;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  khanka_dve dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // read checker, in read-check's directed run
`ifdef READS_BENCH
  reads_check check ();
`endif

  longint cycle = 0;
  int errors = 0;
  string case_name = "setup";

  function automatic void fail(string message);
    errors++;
    $display("single_port_top: FAIL %s, cycle %0d (%0t): %s", case_name, cycle, $realtime, message);
  endfunction

  // A new source image follows every tag clear and rst_n, so that a tile kept across one
  // shows the old image.
  function automatic logic [31:0] source_word(int image, int x, int y);
    logic [31:0] h;
    h = (32'(x) * 32'h9E3779B1) ^ (32'(y) * 32'h85EBCA77) ^ (32'(image) * 32'hC2B2AE3D) ^ 32'h27D4EB2F;
    h ^= h >> 15;
    h = h * 32'h2C1B3C6D;
    h ^= h >> 13;
    return h;
  endfunction

  function automatic logic [63:0] beat_data(int image, logic [7:0] tile_x, logic [7:0] tile_y, int beat);
    int x, y;
    x = int'(tile_x) * 8 + 2 * (beat % 4);
    y = int'(tile_y) * 8 + beat / 4;
    return {source_word(image, x + 1, y), source_word(image, x, y)};
  endfunction

  // bilinear sum, point in sixteenths of a pixel
  function automatic logic [29:0] expected_pixel(int image, int x16, int y16);
    int x0, y0, fx, fy;
    logic [29:0] p [4];
    logic [29:0] out;
    x0 = x16 >>> 4;
    y0 = y16 >>> 4;
    fx = x16 & 15;
    fy = y16 & 15;
    p[0] = source_word(image, x0, y0)[29:0];
    p[1] = source_word(image, x0 + 1, y0)[29:0];
    p[2] = source_word(image, x0, y0 + 1)[29:0];
    p[3] = source_word(image, x0 + 1, y0 + 1)[29:0];
    for (int component = 0; component < 3; component++) begin
      int sum;
      sum = 128 + (16 - fx) * (16 - fy) * int'(p[0][component * 10 +: 10])
                + fx * (16 - fy) * int'(p[1][component * 10 +: 10])
                + (16 - fx) * fy * int'(p[2][component * 10 +: 10])
                + fx * fy * int'(p[3][component * 10 +: 10]);
      out[component * 10 +: 10] = 10'(sum >>> 8);
    end
    return out;
  endfunction

  // fields and expected pixels
  typedef struct {
    int x;
    int y;
    int step_xx;
    int step_yx;
    int step_xy;
    int step_yy;
    int width;
    int height;
  } field_t;

  typedef struct {
    int x16;
    int y16;
    logic line_end;
    logic field_end;
  } point_t;

  point_t expected [$];
  int     lookup_image [$];
  logic [31:0] pixels [$];
  int     read_before_miss [$];

  function automatic field_t two_points(int x_a, int y_a, int x_b, int y_b, int lines);
    field_t f;
    f = '{x: x_a, y: y_a, step_xx: x_b - x_a, step_yx: y_b - y_a, step_xy: 0, step_yy: 0,
          width: 2, height: lines};
    return f;
  endfunction

  // no tap is reflected inside this margin
  function automatic void expect_field(field_t f);
    for (int j = 0; j < f.height; j++)
      for (int i = 0; i < f.width; i++) begin
        point_t p;
        p.x16 = f.x + i * f.step_xx + j * f.step_xy;
        p.y16 = f.y + i * f.step_yx + j * f.step_yy;
        if (p.x16 < 16 || p.y16 < 16 || p.x16 >= 254 * 16 || p.y16 >= 254 * 16)
          $fatal(1, "single_port_top: point (%0d, %0d)/16 is too near the window's edge", p.x16, p.y16);
        p.line_end = i == f.width - 1;
        p.field_end = p.line_end && j == f.height - 1;
        expected.push_back(p);
      end
  endfunction

  function automatic void check_pixels(string label, int count);
    if (pixels.size() != count)
      fail($sformatf("%s: %0d pixels, expected %0d", label, pixels.size(), count));
    if (lookup_image.size() < pixels.size())
      fail($sformatf("%s: %0d pixels from %0d lookups", label, pixels.size(), lookup_image.size()));
    for (int k = 0; k < pixels.size() && k < expected.size() && k < lookup_image.size(); k++) begin
      logic [31:0] want;
      want = {expected[k].field_end, expected[k].line_end,
              expected_pixel(lookup_image[k], expected[k].x16, expected[k].y16)};
      if (pixels[k] !== want)
        fail($sformatf("%s: pixel %0d at (%0d, %0d)/16 is %h, expected %h (image %0d)", label, k,
                       expected[k].x16, expected[k].y16, pixels[k], want, lookup_image[k]));
    end
  endfunction

  function automatic void clear_pixels();
    expected.delete();
    lookup_image.delete();
    pixels.delete();
    read_before_miss.delete();
  endfunction

  // register port
  task automatic cfg_edge();
    @(posedge cfg_clk);
    #1.0;
  endtask

  task automatic reg_access(logic write, logic [11:0] addr, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    cfg_edge();
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    waited = 0;
    do begin
      cfg_edge();
      if (++waited > 400)
        $fatal(1, "single_port_top: no cfg_ack for the access of %h", addr);
    end while (!cfg_ack);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack)
      cfg_edge();
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic program_field(field_t f);
    reg_write(ADDR_PROGRAM, 32'h0);
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 3; k++)
        reg_write(ADDR_MIRROR + 12'(4 * m + k), 32'h0);
    reg_write(ADDR_OUT_SIZE, {4'h0, 12'(f.height), 4'h0, 12'(f.width)});
    reg_write(ADDR_SRC_LAST, 32'h00FF_00FF);
    reg_write(ADDR_START_X, 32'(f.x) << 12);
    reg_write(ADDR_START_Y, 32'(f.y) << 12);
    reg_write(ADDR_STEP_XX, 32'(f.step_xx) << 12);
    reg_write(ADDR_STEP_YX, 32'(f.step_yx) << 12);
    reg_write(ADDR_STEP_XY, 32'(f.step_xy) << 12);
    reg_write(ADDR_STEP_YY, 32'(f.step_yy) << 12);
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic pulse_field_start();
    @(negedge clk);
    field_start = 1'b1;
    repeat (2) @(negedge clk);
    field_start = 1'b0;
  endtask

  int fill_number = 0;

  task automatic run_field(field_t f);
    program_field(f);
    expect_field(f);
    fill_number = 0;
    pulse_field_start();
  endtask

  task automatic wait_pixels(string label, int count, int limit = 20000);
    int waited;
    waited = 0;
    while (pixels.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
    check_pixels(label, count);
  endtask

  // Both resets are pulsed twice at power-up, because a reset synchronizer can start at 0, so
  // that the first fall of its input makes no edge for the registers behind a stopped clock gate.
  task automatic reset_both();
    for (int pulse = 0; pulse < 2; pulse++) begin
      #1;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #(100);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      repeat (4) cfg_edge();
    end
  endtask

  // frame store
  typedef enum {STORE_IDLE, STORE_WAIT, STORE_RETURN} store_state_t;

  store_state_t store_state = STORE_IDLE;
  int           store_wait;
  int           store_beat;
  int           store_image;
  logic [7:0]   store_tile_x;
  logic [7:0]   store_tile_y;
  logic         store_taken = 1'b0;
  int           fill_latency = 4;
  int           request_hold = 0;
  int           request_hold_plan [int];
  int           request_held = 0;
  logic [15:0]  requests [$];
  int           image = 1;

  // px_ready pulses, offsets from the last beat's write
  logic        px_hold_high = 1'b1;
  int          px_first_pulse = 0;
  int          px_offsets [$];
  int          px_pulses = 0;
  longint      px_release = -1;

  // Tag clears are forced into the cache controller, because at the ports a swap waits until
  // the field has left the pixel port, after its last fill.
  typedef enum {CLEAR_AT_REQUEST, CLEAR_WHILE_WAITING, CLEAR_AT_BEAT, CLEAR_AT_LAST_BEAT,
                CLEAR_AFTER_LAST_BEAT} clear_point_t;

  clear_point_t clear_plan [int];
  logic         clear_forced = 1'b0;
  int           clear_done_fill = -1;
  logic [15:0]  clear_tile [$];
  int           clear_request_index [$];

  // reset point: beat 32 is the last beat's write, -1 the held request
  int   reset_fill = -1;
  int   reset_beat;
  event reset_point;

  // scan entry: a beat from 0 to 31 offered at the port, or -1 for the request held entry_wait cycles
  int   entry_fill = -1;
  int   entry_beat;
  int   entry_wait;
  event entry_point;
  logic scan_active = 1'b0;

  // counts of the orders made
  longint read_then_miss [4] = '{default: 0};
  longint lone_read_then_miss [4] = '{default: 0};
  longint lone_miss_after_hit [4] = '{default: 0};
  longint last_beat_almost_full = 0;
  longint read_after_last_beat = 0;
  longint wait_after_last_beat = 0;
  longint start_during_fill = 0;
  longint swap_during_fill = 0;
  longint clear_during_fill = 0;
  int     swap_request_index = -1;
  longint pin_edges = 0;
  longint pin_writes [4] = '{default: 0};
  longint pin_reads [4] = '{default: 0};
  longint pin_mismatches = 0;

  function automatic void clear_counts();
    read_then_miss = '{default: 0};
    lone_read_then_miss = '{default: 0};
    lone_miss_after_hit = '{default: 0};
    last_beat_almost_full = 0;
    read_after_last_beat = 0;
    wait_after_last_beat = 0;
    start_during_fill = 0;
    swap_during_fill = 0;
    clear_during_fill = 0;
    pin_edges = 0;
    pin_writes = '{default: 0};
    pin_reads = '{default: 0};
    pin_mismatches = 0;
  endfunction

  logic       armed = 1'b0;
  logic [3:0] last_reads = '0;
  logic       last_hit = 1'b0;
  logic       last_fill_done = 1'b0;
  logic       last_almost_full = 1'b0;

  always @(negedge dut.core_rst_n)
    armed = 1'b1;

  always @(negedge clk) begin
    logic busy;
    logic lookup;
    logic miss;
    logic fill_done;
    logic almost_full;
    logic [3:0] bank_miss;
    logic [3:0] reads;
    logic [3:0] writes;
    logic clear;
    cycle++;

    // forced clear, one edge
    if (clear_forced) begin
      if (dut.u_cache_ctrl.tag_clear !== 1'b1)
        fail("the forced tag clear did not reach the cache controller");
      if (dut.u_cfg_regs.swap !== 1'b0)
        fail("the forced tag clear reached the swap");
      release dut.u_cache_ctrl.tag_clear;
      clear_forced = 1'b0;
    end

    if (armed && !scan_active && rst_n === 1'b1 && dut.core_rst_n === 1'b1) begin
      busy = dut.u_cache_ctrl.fill_requesting === 1'b1 || dut.u_cache_ctrl.fill_receiving === 1'b1;
      lookup = dut.lk_valid === 1'b1 && dut.pipe_en === 1'b1;
      miss = dut.u_cache_ctrl.miss === 1'b1;
      fill_done = dut.u_cache_ctrl.fill_done === 1'b1;
      almost_full = dut.fifo_almost_full === 1'b1;
      bank_miss = dut.u_cache_ctrl.bank_miss;
      reads = {dut.u_tile_ram.u_bank3.read_enable, dut.u_tile_ram.u_bank2.read_enable,
               dut.u_tile_ram.u_bank1.read_enable, dut.u_tile_ram.u_bank0.read_enable};
      writes = {dut.u_tile_ram.u_bank3.write_enable, dut.u_tile_ram.u_bank2.write_enable,
                dut.u_tile_ram.u_bank1.write_enable, dut.u_tile_ram.u_bank0.write_enable};

      // the wrapper's assertion, also here so that no PASS follows it
      if ($isunknown(reads) || $isunknown(writes))
        fail($sformatf("unknown SRAM enables: read %b, write %b", reads, writes));
      else if ((reads & writes) != 4'b0000)
        fail($sformatf("read and write enables both high in banks %b", reads & writes));

      // miss after a hit
      if (miss && last_hit) begin
        for (int b = 0; b < 4; b++) begin
          if (last_reads[b])
            read_then_miss[b]++;
          if (last_reads == 4'(1 << b))
            lone_read_then_miss[b]++;
          if (bank_miss == 4'(1 << b))
            lone_miss_after_hit[b]++;
        end
        if (last_reads != 4'b0000)
          read_before_miss.push_back(lookup_image.size() - 1);
      end

      // last beat with the FIFO almost full
      if (fill_done && almost_full)
        last_beat_almost_full++;
      if (last_fill_done && last_almost_full) begin
        if (lookup && reads != 4'b0000)
          read_after_last_beat++;
        else if (dut.lk_valid === 1'b1 && !miss && almost_full)
          wait_after_last_beat++;
      end

      if (dut.u_cfg_regs.start_event === 1'b1 && busy)
        start_during_fill++;
      if (dut.u_cfg_regs.swap === 1'b1 && busy)
        swap_during_fill++;
      if (dut.u_cfg_regs.swap === 1'b1)
        swap_request_index = requests.size() + (fs_req_valid === 1'b1 ? 1 : 0);
      clear = dut.u_cfg_regs.swap === 1'b1;

      if (dut.u_cache_ctrl.start_request === 1'b1)
        fill_number++;

      // the image of each lookup, taken before a clear at this edge
      if (lookup) begin
        lookup_image.push_back(image);
      end

      // planned tag clear
      if (clear_plan.exists(fill_number) && clear_done_fill != fill_number) begin
        logic now;
        case (clear_plan[fill_number])
          CLEAR_AT_REQUEST:      now = dut.u_cache_ctrl.start_request === 1'b1;
          CLEAR_WHILE_WAITING:   now = fs_req_valid === 1'b1 && !fs_req_ready && request_held >= 2;
          CLEAR_AT_BEAT:         now = dut.u_cache_ctrl.beat_pending === 1'b1 && dut.u_cache_ctrl.beat_count == 5'd10;
          CLEAR_AT_LAST_BEAT:    now = fill_done;
          CLEAR_AFTER_LAST_BEAT: now = last_fill_done && lookup;
          default:               now = 1'b0;
        endcase
        if (now) begin
          force dut.u_cache_ctrl.tag_clear = 1'b1;
          clear_forced = 1'b1;
          clear = 1'b1;
          clear_done_fill = fill_number;
          if (busy || dut.u_cache_ctrl.start_request === 1'b1) begin
            logic untaken;
            untaken = dut.u_cache_ctrl.start_request === 1'b1 || fs_req_valid === 1'b1;
            clear_during_fill++;
            clear_tile.push_back(dut.u_cache_ctrl.start_request === 1'b1 ?
                                 {dut.lk_tile_x[8 * dut.u_cache_ctrl.request_bank +: 8],
                                  dut.lk_tile_y[8 * dut.u_cache_ctrl.request_bank +: 8]} :
                                 {fs_req_tile_x, fs_req_tile_y});
            clear_request_index.push_back(requests.size() + (untaken ? 1 : 0));
          end
        end
      end

      if (clear)
        image++;

      // planned reset point
      if (fill_number == reset_fill) begin
        if ((reset_beat == -1 && fs_req_valid === 1'b1 && !fs_req_ready && request_held >= 1) ||
            (reset_beat == 32 && fill_done) ||
            (reset_beat >= 0 && reset_beat < 32 && dut.u_cache_ctrl.beat_pending === 1'b1 &&
             dut.u_cache_ctrl.beat_count == 5'(reset_beat))) begin
          reset_fill = -1;
          -> reset_point;
        end
      end

      last_hit = lookup;
      last_reads = lookup ? reads : 4'b0000;
      last_fill_done = fill_done;
      last_almost_full = almost_full;
    end

    // ports that rst_n holds at 0
    if (armed && rst_n === 1'b0 && {fs_req_valid, fs_data_ready, px_valid} !== 3'b000)
      fail($sformatf("fs_req_valid %b, fs_data_ready %b, px_valid %b while rst_n is low", fs_req_valid,
                     fs_data_ready, px_valid));

    // frame store
    if (rst_n !== 1'b1) begin
      store_state = STORE_IDLE;
      store_taken = 1'b0;
      fs_data_valid = 1'b0;
      fs_req_ready = 1'b1;
      request_held = 0;
    end else if (!scan_active) begin
      if (store_taken) begin
        store_beat++;
        if (store_beat == 32)
          store_state = STORE_IDLE;
      end
      case (store_state)
        STORE_IDLE: begin
          fs_data_valid = 1'b0;
          if (fs_req_valid === 1'b1) begin
            fs_req_ready = request_held >= (request_hold_plan.exists(fill_number) ?
                                            request_hold_plan[fill_number] : request_hold);
            if (!fs_req_ready)
              request_held++;
            if (fs_req_ready) begin
              request_held = 0;
              store_tile_x = fs_req_tile_x;
              store_tile_y = fs_req_tile_y;
              store_image = image;
              requests.push_back({store_tile_x, store_tile_y});
              store_state = STORE_WAIT;
              store_wait = fill_latency;
              store_beat = 0;
            end
          end
        end
        STORE_WAIT: begin
          if (fs_req_valid === 1'b1)
            fail($sformatf("request for tile (%0d, %0d) while 32 beats are owed", fs_req_tile_x, fs_req_tile_y));
          if (--store_wait == 0)
            store_state = STORE_RETURN;
        end
        default: begin
          if (fs_req_valid === 1'b1)
            fail($sformatf("request for tile (%0d, %0d) while %0d beats are owed", fs_req_tile_x, fs_req_tile_y,
                           32 - store_beat));
        end
      endcase
      if (store_state == STORE_RETURN) begin
        fs_data_valid = 1'b1;
        fs_data = beat_data(store_image, store_tile_x, store_tile_y, store_beat);
      end
      store_taken = fs_data_valid && fs_data_ready === 1'b1;

      if (store_taken && store_beat == 31 && fill_number >= px_first_pulse && px_offsets.size() > 0) begin
        px_release = cycle + 1 + px_offsets[px_pulses % px_offsets.size()];
        px_pulses++;
      end

      // planned scan entry, the clocks stopping low before the next rising edge
      if (fill_number == entry_fill &&
          ((entry_beat == -1 && fs_req_valid === 1'b1 && !fs_req_ready && request_held >= entry_wait) ||
           (entry_beat >= 0 && store_state == STORE_RETURN && store_beat == entry_beat))) begin
        entry_fill = -1;
        clocks_held = 1'b1;
        -> entry_point;
      end
    end

    // pixel port
    px_ready = px_hold_high || cycle == px_release;
    if (!scan_active && rst_n === 1'b1 && px_valid === 1'b1 && px_ready)
      pixels.push_back({px_field_end, px_line_end, px_data});
  end

  // macro pins
  typedef struct {
    logic        write_enable;
    logic        read_enable;
    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic [31:0] write_data;
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic        dly;
    logic [31:0] bm;
    logic        bist_clk;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_bm;
  } bank_pins_t;

`define SAMPLE_BANK(pins, bank) \
    pins.write_enable = bank.write_enable; \
    pins.read_enable = bank.read_enable; \
    pins.write_address = bank.write_address; \
    pins.read_address = bank.read_address; \
    pins.write_data = bank.write_data; \
    pins.men = bank.u_macro.A_MEN; \
    pins.wen = bank.u_macro.A_WEN; \
    pins.ren = bank.u_macro.A_REN; \
    pins.addr = bank.u_macro.A_ADDR; \
    pins.din = bank.u_macro.A_DIN; \
    pins.dly = bank.u_macro.A_DLY; \
    pins.bm = bank.u_macro.A_BM; \
    pins.bist_clk = bank.u_macro.A_BIST_CLK; \
    pins.bist_en = bank.u_macro.A_BIST_EN; \
    pins.bist_men = bank.u_macro.A_BIST_MEN; \
    pins.bist_wen = bank.u_macro.A_BIST_WEN; \
    pins.bist_ren = bank.u_macro.A_BIST_REN; \
    pins.bist_addr = bank.u_macro.A_BIST_ADDR; \
    pins.bist_din = bank.u_macro.A_BIST_DIN; \
    pins.bist_bm = bank.u_macro.A_BIST_BM;

  // Only the first wrong pin of a case is reported, and the later ones are counted.
  function automatic logic pin_differs(int bank, string pin, logic [31:0] value, logic [31:0] want,
                                       bank_pins_t pins);
    if (value === want)
      return 1'b0;
    if (pin_mismatches == 0)
      fail($sformatf("bank %0d %s is %0h at a rising clk edge, expected %0h (write enable %b, read enable %b)",
                     bank, pin, value, want, pins.write_enable, pins.read_enable));
    return 1'b1;
  endfunction

  function automatic void check_bank(int bank, bank_pins_t pins);
    logic wrong;
    if ($isunknown({pins.write_enable, pins.read_enable})) begin
      if (pin_mismatches == 0)
        fail($sformatf("bank %0d has unknown enables at a rising clk edge: write %b, read %b", bank,
                       pins.write_enable, pins.read_enable));
      pin_mismatches++;
      return;
    end
    if (pins.write_enable)
      pin_writes[bank]++;
    if (pins.read_enable)
      pin_reads[bank]++;

    wrong = pin_differs(bank, "A_MEN", pins.men, pins.write_enable | pins.read_enable, pins);
    wrong |= pin_differs(bank, "A_WEN", pins.wen, pins.write_enable, pins);
    wrong |= pin_differs(bank, "A_REN", pins.ren, !pins.write_enable, pins);
    wrong |= pin_differs(bank, "A_ADDR", pins.addr, pins.write_enable ? pins.write_address : pins.read_address, pins);
    wrong |= pin_differs(bank, "A_DIN", pins.din, pins.write_data, pins);
    wrong |= pin_differs(bank, "A_DLY", pins.dly, 1'b1, pins);
    wrong |= pin_differs(bank, "A_BM", pins.bm, 32'hFFFF_FFFF, pins);
    wrong |= pin_differs(bank, "A_BIST_CLK", pins.bist_clk, 1'b0, pins);
    wrong |= pin_differs(bank, "A_BIST_EN", pins.bist_en, 1'b0, pins);
    wrong |= pin_differs(bank, "A_BIST_MEN", pins.bist_men, 1'b0, pins);
    wrong |= pin_differs(bank, "A_BIST_WEN", pins.bist_wen, 1'b0, pins);
    wrong |= pin_differs(bank, "A_BIST_REN", pins.bist_ren, 1'b0, pins);
    wrong |= pin_differs(bank, "A_BIST_ADDR", pins.bist_addr, 8'h00, pins);
    wrong |= pin_differs(bank, "A_BIST_DIN", pins.bist_din, 32'h0, pins);
    wrong |= pin_differs(bank, "A_BIST_BM", pins.bist_bm, 32'h0, pins);
    if (wrong)
      pin_mismatches++;
  endfunction

  // sampled before the edge's own updates, as the macro takes them; not in scan, which owes no function
  always @(posedge clk) begin
    bank_pins_t pins [4];
    if (!scan_active) begin
      `SAMPLE_BANK(pins[0], dut.u_tile_ram.u_bank0)
      `SAMPLE_BANK(pins[1], dut.u_tile_ram.u_bank1)
      `SAMPLE_BANK(pins[2], dut.u_tile_ram.u_bank2)
      `SAMPLE_BANK(pins[3], dut.u_tile_ram.u_bank3)
      pin_edges++;
      for (int b = 0; b < 4; b++)
        check_bank(b, pins[b]);
    end
  end

`undef SAMPLE_BANK

  // a bank without writes or reads would leave the address select and A_REN unchecked
  function automatic void report_pins();
    for (int b = 0; b < 4; b++) begin
      if (pin_writes[b] == 0)
        fail($sformatf("no write in bank %0d while its macro pins were checked", b));
      if (pin_reads[b] == 0)
        fail($sformatf("no read in bank %0d while its macro pins were checked", b));
    end
    $display("single_port_top: %s: macro pins checked at %0d clk edges, %0d with a wrong pin; writes in bank 0 to 3: %0d %0d %0d %0d; reads: %0d %0d %0d %0d",
             case_name, pin_edges, pin_mismatches, pin_writes[0], pin_writes[1], pin_writes[2], pin_writes[3],
             pin_reads[0], pin_reads[1], pin_reads[2], pin_reads[3]);
  endfunction

  // A centre point (x + 1/2, y + 1/2) weights every bank 64, and an integer point only the bank
  // of its own parity. Tiles (tx, ty) and (tx + 4, ty) share a cache line.
  function automatic int centre(int pixel);
    return 16 * pixel + 8;
  endfunction

  // Every lookup after a hit misses. The corner point has a tile in each bank, and its partner
  // evicts the tile of bank b, so that the corner's lookup after the partner's hit misses in b alone.
  task automatic case_hit_miss();
    field_t f;
    int corner_tile [4][2];
    case_name = "hit_miss";
    clear_counts();
    clear_pixels();

    f = '{x: 16 * 16, y: 16 * 16, step_xx: 33 * 16, step_yx: 0, step_xy: 0, step_yy: 9 * 16, width: 7, height: 2};
    run_field(f);
    wait_pixels("one bank a hit", 14);

    f = '{x: centre(16), y: centre(40), step_xx: 33 * 16, step_yx: 0, step_xy: 0, step_yy: 0, width: 7, height: 1};
    run_field(f);
    wait_pixels("four banks a hit", 14 + 7);

    // corner (23.5, 23.5): bank 3 in tile (2, 2), bank 2 in (3, 2), bank 1 in (2, 3), bank 0 in (3, 3)
    corner_tile = '{'{3, 3}, '{2, 3}, '{3, 2}, '{2, 2}};
    for (int b = 0; b < 4; b++) begin
      int count;
      count = expected.size();
      f = two_points(centre(23), centre(23), centre(8 * (corner_tile[b][0] + 4) + 3),
                     centre(8 * corner_tile[b][1] + 3), 4);
      run_field(f);
      wait_pixels($sformatf("miss in bank %0d alone", b), count + 8);
    end

    for (int b = 0; b < 4; b++) begin
      if (lone_read_then_miss[b] == 0)
        fail($sformatf("no miss in the cycle after a hit that read bank %0d alone", b));
      if (lone_miss_after_hit[b] == 0)
        fail($sformatf("no miss in bank %0d alone in the cycle after a hit", b));
    end
    $display("single_port_top: hit_miss: miss after a hit that read bank 0 to 3: %0d %0d %0d %0d; that read it alone: %0d %0d %0d %0d; missing in it alone: %0d %0d %0d %0d",
             read_then_miss[0], read_then_miss[1], read_then_miss[2], read_then_miss[3],
             lone_read_then_miss[0], lone_read_then_miss[1], lone_read_then_miss[2], lone_read_then_miss[3],
             lone_miss_after_hit[0], lone_miss_after_hit[1], lone_miss_after_hit[2], lone_miss_after_hit[3]);
    report_pins();
  endtask

  // Tiles (2, 2) and (6, 2) in turn, so every lookup misses. px_ready stays low until the FIFO is
  // full, then rises for one cycle per fill, -1 to 3 cycles from the last beat's write.
  task automatic case_almost_full();
    field_t f;
    case_name = "almost_full";
    clear_counts();
    clear_pixels();
    px_hold_high = 1'b0;
    px_first_pulse = 12;
    px_offsets = '{0, 1, 2, 3, -1};
    f = two_points(centre(19), centre(19), centre(51), centre(19), 14);
    run_field(f);
    while (lookup_image.size() < 28)
      @(negedge clk);
    px_hold_high = 1'b1;
    px_offsets.delete();
    wait_pixels("full FIFO", 28);

    if (last_beat_almost_full < 5)
      fail($sformatf("%0d fills ended with the FIFO almost full, expected at least 5", last_beat_almost_full));
    if (read_after_last_beat == 0)
      fail("no read in the cycle after a last beat written with the FIFO almost full");
    if (wait_after_last_beat == 0)
      fail("no lookup held by the full FIFO after a last beat written with the FIFO almost full");
    $display("single_port_top: almost_full: %0d last beats with the FIFO almost full, %0d read in the next cycle, %0d held there",
             last_beat_almost_full, read_after_last_beat, wait_after_last_beat);
    report_pins();
  endtask

  // The first field takes tiles (6, 2), (2, 2), (10, 2) and (6, 2) on one line, so that the next
  // field, the same set, starts on the tile that the first one ends on.
  task automatic case_swap();
    field_t f;
    int count;
    case_name = "swap";
    clear_counts();
    clear_pixels();

    f = '{x: centre(51), y: centre(19), step_xx: -32 * 16, step_yx: 0, step_xy: 32 * 16, step_yy: 0,
          width: 2, height: 2};
    run_field(f);
    while ((fill_number < 3 || dut.u_cache_ctrl.beat_count != 5'd12) && pixels.size() < 4)
      @(negedge clk);
    pulse_field_start();
    wait_pixels("start event during a fill", 4);
    expect_field(f);
    wait_pixels("the field after it", 8);
    if (swap_request_index < 0 || swap_request_index >= requests.size() ||
        requests[swap_request_index] !== {8'd6, 8'd2})
      fail("the field after the swap did not ask again for the tile of its first point");

    if (start_during_fill == 0)
      fail("no start event during a fill");
    $display("single_port_top: swap: %0d start events during a fill, %0d swaps during a fill",
             start_during_fill, swap_during_fill);

    // forced clears
    count = expected.size();
    clear_plan[2] = CLEAR_AT_REQUEST;
    clear_plan[4] = CLEAR_WHILE_WAITING;
    clear_plan[6] = CLEAR_AT_BEAT;
    clear_plan[8] = CLEAR_AT_LAST_BEAT;
    clear_plan[10] = CLEAR_AFTER_LAST_BEAT;
    request_hold_plan[4] = 4;
    f = two_points(centre(19), centre(19), centre(51), centre(19), 7);
    run_field(f);
    wait_pixels("tag clears forced during fills", count + 14);
    clear_plan.delete();
    request_hold_plan.delete();

    // the interrupted tile asked for next
    for (int k = 0; k < clear_tile.size(); k++) begin
      int index;
      index = clear_request_index[k];
      if (index >= requests.size() || requests[index] !== clear_tile[k])
        fail($sformatf("tile (%0d, %0d), whose fill a tag clear met, was not asked for again next",
                       clear_tile[k][15:8], clear_tile[k][7:0]));
    end
    if (clear_during_fill != 4)
      fail($sformatf("%0d forced tag clears met a fill, expected 4", clear_during_fill));
    $display("single_port_top: swap: %0d forced tag clears during a fill", clear_during_fill);
    report_pins();
  endtask

  task automatic case_resets();
    field_t f;
    int points [4];
    int reset_during_fill;
    int cfg_reset_during_fill;
    case_name = "resets";
    clear_counts();
    reset_during_fill = 0;
    cfg_reset_during_fill = 0;
    f = two_points(centre(19), centre(19), centre(51), centre(19), 4);

    points = '{-1, 2, 17, 32};
    for (int n = 0; n < 4; n++) begin
      int taken_before;
      clear_pixels();
      run_field(f);
      reset_fill = 3;
      reset_beat = points[n];
      request_hold = points[n] == -1 ? 3 : 0;
      @(reset_point);
      #1;
      if (dut.u_cache_ctrl.fill_requesting === 1'b1 || dut.u_cache_ctrl.fill_receiving === 1'b1)
        reset_during_fill++;
      rst_n = 1'b0;
      taken_before = pixels.size();
      repeat (6) @(negedge clk);
      check_pixels($sformatf("before rst_n at point %0d", points[n]), taken_before);
      #1;
      rst_n = 1'b1;
      image++;
      request_hold = 0;
      clear_pixels();
      repeat (4) cfg_edge();
      run_field(f);
      wait_pixels($sformatf("after rst_n at point %0d", points[n]), 8);
    end

    // cfg_rst_n alone
    begin
      logic [31:0] id;
      clear_pixels();
      run_field(f);
      while ((fill_number < 3 || dut.u_cache_ctrl.beat_count != 5'd8) && pixels.size() < 8)
        @(negedge clk);
      #1;
      if (dut.u_cache_ctrl.fill_receiving === 1'b1)
        cfg_reset_during_fill++;
      cfg_rst_n = 1'b0;
      #(80);
      cfg_rst_n = 1'b1;
      wait_pixels("cfg_rst_n during a fill", 8);
      reg_access(1'b0, ADDR_ID, 32'h0, id);
      if (id !== ID_VALUE)
        fail($sformatf("ID reads %h after cfg_rst_n, expected %h", id, ID_VALUE));
    end

    // both
    clear_pixels();
    run_field(f);
    while ((fill_number < 2 || dut.u_cache_ctrl.beat_count != 5'd20) && pixels.size() < 8)
      @(negedge clk);
    #1;
    if (dut.u_cache_ctrl.fill_receiving === 1'b1) begin
      reset_during_fill++;
      cfg_reset_during_fill++;
    end
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(80);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    image++;
    clear_pixels();
    repeat (4) cfg_edge();
    run_field(f);
    wait_pixels("after both resets", 8);

    if (reset_during_fill != 5)
      fail($sformatf("rst_n fell during %0d fills, expected 5", reset_during_fill));
    if (cfg_reset_during_fill != 2)
      fail($sformatf("cfg_rst_n fell during %0d fills, expected 2", cfg_reset_during_fill));
    $display("single_port_top: resets: rst_n during %0d fills, cfg_rst_n during %0d", reset_during_fill,
             cfg_reset_during_fill);
    report_pins();
  endtask

  // Points of a window programmed in 16.16, each rounded to sixteenths as the address generator
  // rounds it. Folds and reflected taps are not modelled, so the window must keep clear of both.
  function automatic int sixteenths(logic [31:0] accumulator);
    return int'((longint'($signed(accumulator)) + 2048) >>> 12);
  endfunction

  function automatic void expect_programmed(logic [31:0] registers [4096]);
    int width, height, last_x, last_y;
    logic [31:0] row_x, row_y, point_x, point_y;
    if (registers[ADDR_PROGRAM][3:0] != 4'd0)
      $fatal(1, "single_port_top: the reference walks windows without folds only");
    width = int'(registers[ADDR_OUT_SIZE][11:0]);
    height = int'(registers[ADDR_OUT_SIZE][27:16]);
    last_x = int'(registers[ADDR_SRC_LAST][10:0]);
    last_y = int'(registers[ADDR_SRC_LAST][26:16]);
    row_x = registers[ADDR_START_X];
    row_y = registers[ADDR_START_Y];
    for (int j = 0; j < height; j++) begin
      point_x = row_x;
      point_y = row_y;
      for (int i = 0; i < width; i++) begin
        point_t p;
        p.x16 = sixteenths(point_x);
        p.y16 = sixteenths(point_y);
        if (p.x16 < 16 || p.y16 < 16 || p.x16 >= 16 * (last_x - 1) || p.y16 >= 16 * (last_y - 1))
          $fatal(1, "single_port_top: point (%0d, %0d)/16 is too near the source's edge", p.x16, p.y16);
        p.line_end = i == width - 1;
        p.field_end = p.line_end && j == height - 1;
        expected.push_back(p);
        point_x += registers[ADDR_STEP_XX];
        point_y += registers[ADDR_STEP_YX];
      end
      row_x += registers[ADDR_STEP_XY];
      row_y += registers[ADDR_STEP_YY];
    end
  endfunction

  // The window of tests/cases/plainwrite.hex: 16 x 4 on a 64 x 64 source with steps of 0.1, whose
  // pixel 5 misses in the cycle after pixel 4 is read, so that pixel 4's words wait for the
  // resampler while the fill writes the banks. Its registers, and the model's pixels and tiles,
  // come from the case's vectors.
  localparam string PLAIN_WRITE_VECTORS = "tb/vectors/plainwrite.hex";

  task automatic case_plain_write();
    logic [31:0] vectors [512];
    logic [31:0] registers [4096];
    int writes, count, tiles, first_pixel, first_request;
    logic ordered;
    case_name = "plain_write";
    clear_counts();
    clear_pixels();

    vectors = '{default: 'x};
    $readmemh(PLAIN_WRITE_VECTORS, vectors);
    if ($isunknown(vectors[0:2]))
      $fatal(1, "single_port_top: no counts in %s", PLAIN_WRITE_VECTORS);
    writes = int'(vectors[0]);
    count = int'(vectors[1]);
    tiles = int'(vectors[2]);
    first_pixel = 3 + 2 * writes;
    if (first_pixel + count + tiles > 512 || $isunknown(vectors[first_pixel + count + tiles - 1]))
      $fatal(1, "single_port_top: %s holds fewer words than its counts give", PLAIN_WRITE_VECTORS);

    registers = '{default: 32'h0};
    for (int k = 0; k < writes; k++) begin
      registers[vectors[3 + 2 * k][11:0]] = vectors[4 + 2 * k];
      reg_write(vectors[3 + 2 * k][11:0], vectors[4 + 2 * k]);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    expect_programmed(registers);

    // the swap takes the image to 0, the model's own source, so the model's pixels hold as well
    image = -1;
    first_request = requests.size();
    fill_number = 0;
    pulse_field_start();
    wait_pixels("plain write", count);

    for (int k = 0; k < pixels.size() && k < count; k++)
      if (pixels[k] !== vectors[first_pixel + k])
        fail($sformatf("plain write: pixel %0d is %h, the model gives %h", k, pixels[k], vectors[first_pixel + k]));
    if (requests.size() - first_request != tiles)
      fail($sformatf("plain write: %0d tile requests, the model gives %0d", requests.size() - first_request, tiles));
    for (int k = 0; k < tiles && first_request + k < requests.size(); k++)
      if (requests[first_request + k] !== vectors[first_pixel + count + k][15:0])
        fail($sformatf("plain write: tile request %0d is (%0d, %0d), the model gives (%0d, %0d)", k,
                       requests[first_request + k][15:8], requests[first_request + k][7:0],
                       vectors[first_pixel + count + k][15:8], vectors[first_pixel + count + k][7:0]));

    ordered = 1'b0;
    foreach (read_before_miss[k])
      if (read_before_miss[k] == 4)
        ordered = 1'b1;
    if (!ordered)
      fail("plain write: pixel 5 did not miss in the cycle after pixel 4 was read");
    $display("single_port_top: plain_write: %0d pixels, %0d tile requests, %0d misses in the cycle after a read (of pixel %0d first)",
             pixels.size(), requests.size() - first_request, read_before_miss.size(),
             read_before_miss.size() > 0 ? read_before_miss[0] : -1);
    report_pins();
  endtask

  // xorshift, so that a seed gives the same run in any simulator
  logic [31:0] random_state = 32'h1;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // Both clocks in phase at 40 ns, low half first, so that each edge ends on the fall.
  localparam real SCAN_PERIOD = 40.0;

  int shift_edges = 0;
  int captures [2] = '{0, 0};

  task automatic scan_shift_edge();
    #(SCAN_PERIOD / 2.0);
    clk = 1'b1;
    cfg_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    clk = 1'b0;
    cfg_clk = 1'b0;
    scan_in = 8'(random_range(0, 255));
    shift_edges++;
  endtask

  // A capture from the last shift edge's fall, with the tester's timing: scan_en falls 10 ns later,
  // one clock pulses high for 20 ns from 40 ns after that, and scan_en rises 40 ns after the pulse.
  task automatic scan_capture(int clock);
    #10.0;
    scan_en = 1'b0;
    #40.0;
    if (clock == 0)
      clk = 1'b1;
    else
      cfg_clk = 1'b1;
    #20.0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    captures[clock]++;
    #40.0;
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2.0);
  endtask

  // Scan shift entered during a fill. Both clocks stop low after the falling edge that offers the
  // chosen beat (+beat, or one drawn from +seed), or with +outstanding while the fill's request is
  // held, then test_mode and scan_en rise and both clocks shift with a capture every 200 to 400
  // edges, both resets at 1. Scan owes no function, so the run's own checks are off there and only
  // the design's assertions can fail it.
  task automatic case_shift_entry();
    field_t f;
    int seed;
    int beat;
    int fill;
    int fills [4];
    int next_capture;
    logic outstanding;
    case_name = "shift_entry";
    clear_counts();
    clear_pixels();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (32'(seed) * 32'h9E3779B1) ^ 32'h27D4EB2F;
    beat = random_range(0, 31);
    void'($value$plusargs("beat=%d", beat));
    outstanding = $test$plusargs("outstanding");
    if (beat < 0 || beat > 31)
      $fatal(1, "single_port_top: +beat=%0d is outside 0 to 31", beat);

    // Each line ends on a pixel whose second column needs a new tile. The line after fill 5, 6, 9 or
    // 10 starts in a cached tile with the key of the one being filled, which every tag register takes
    // at the first shift edge with its gate open, so the lookup behind the missing one hits in the fill.
    f = '{x: 16 * 16, y: centre(17), step_xx: 16, step_yx: 0, step_xy: 8 * 16, step_yy: 0, width: 24, height: 8};
    fills = '{5, 6, 9, 10};
    fill = fills[random_range(0, 3)];

    entry_fill = fill;
    entry_beat = outstanding ? -1 : beat;
    entry_wait = random_range(1, 20);
    if (outstanding)
      request_hold_plan[fill] = 1 << 30;
    run_field(f);
    @(entry_point);
    scan_active = 1'b1;
    if (outstanding)
      $display("single_port_top: shift_entry: seed %0d, request for tile (%0d, %0d) of fill %0d held %0d cycles at the entry, %0d pixels out",
               seed, fs_req_tile_x, fs_req_tile_y, fill, request_held, pixels.size());
    else
      $display("single_port_top: shift_entry: seed %0d, beat %0d of fill %0d, tile (%0d, %0d), offered at the entry, %0d pixels out",
               seed, store_beat, fill, store_tile_x, store_tile_y, pixels.size());
    if (outstanding ? dut.u_cache_ctrl.fill_requesting !== 1'b1 || fs_req_valid !== 1'b1 || fs_req_ready !== 1'b0 :
                      dut.u_cache_ctrl.fill_receiving !== 1'b1 || fs_data_valid !== 1'b1)
      fail("no fill open at the scan entry");
    report_pins();

    wait (clk_stopped && cfg_clk_stopped);
    #(real'(random_range(1, 20)));
    test_mode = 1'b1;
    #(real'(random_range(1, 20)));
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2.0 + real'(random_range(0, 20)));

    next_capture = random_range(200, 400);
    while (shift_edges < 2400) begin
      scan_shift_edge();
      if (shift_edges == next_capture) begin
        scan_capture((captures[0] + captures[1]) % 2);
        next_capture += random_range(200, 400);
      end
    end
    if (captures[0] == 0 || captures[1] == 0)
      fail($sformatf("captures of clk and cfg_clk: %0d and %0d, expected some of each", captures[0], captures[1]));
    request_hold_plan.delete();
    $display("single_port_top: shift_entry: %0d shift edges, %0d captures of clk and %0d of cfg_clk, rst_n %b, cfg_rst_n %b",
             shift_edges, captures[0], captures[1], rst_n, cfg_rst_n);
  endtask

  initial begin
    string which;
    #1;
    if (!$value$plusargs("case=%s", which))
      which = "all";
    $display("single_port_top: clk period %.4f ns, case %s", period_ns, which);
    reset_both();
    if (which == "hit_miss" || which == "all")
      case_hit_miss();
    if (which == "almost_full" || which == "all")
      case_almost_full();
    if (which == "swap" || which == "all")
      case_swap();
    if (which == "resets" || which == "all")
      case_resets();
    if (which == "plain_write")
      case_plain_write();
    if (which == "shift_entry")
      case_shift_entry();
    if (which != "hit_miss" && which != "almost_full" && which != "swap" && which != "resets" && which != "all" &&
        which != "plain_write" && which != "shift_entry")
      fail($sformatf("no case %s", which));

    if (errors == 0) begin
      $display("single_port_top: PASS");
      $finish;
    end else begin
      $fatal(1, "single_port_top: %0d failure(s)", errors);
    end
  end

  initial begin
    #(400000 * 7.0);
    fail("watchdog");
    $fatal(1, "single_port_top: %0d failure(s)", errors);
  end

endmodule
