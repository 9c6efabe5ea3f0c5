Interface
=========

Khanka-DVE is seen by the chip through five interfaces: the frame-store fill port on the north edge, the pixel output to the keyer on the east edge, the register port and the field-start input on the west edge, and the clock, reset and test pins. Every port except the clocks, the resets and the register port belongs to the core clock ``clk``. The register port belongs to the configuration clock ``cfg_clk``, which is asynchronous to ``clk``.

All handshakes are valid/ready: a transfer takes place on a rising clock edge at which both valid and ready are 1. A valid that has been raised stays raised, with its data unchanged, until the transfer.

Release 3.0 changes only the core clock, to 148.5 MHz (6.734 ns). Its ports, registers, values and behaviour at the ports are those of releases 2.0 and 1.3, ``ID`` included (0x4B44_5603), cycle for cycle, so software sees no difference. The port budgets stay as they were in ns (fill port 3.9 ns, pixel output and ``field_start`` 2.9 ns, register port 9.0 ns outside the block), so the block's own share of each core-clock budget is 0.409 ns shorter than in 2.0. The release notes and the hand-off views name the layout revision.

Release 4.0 puts each tile bank on a single-port SRAM in a smaller die and changes nothing that this document describes. Its function, ports, registers, values and behaviour at the ports are those of release 3.0 cycle for cycle, ``ID`` included (still 0x4B44_5603), and so are the clocks and the port budgets, so software sees no difference. Every pin keeps its name, edge, layer and order along its edge. Only the die and the pins' positions along each edge change, and the integration notes give both (sections Outline and Pins). The first line of each hand-off view names the layout revision, 4.0, single-port SRAMs.

Release 4.1 changes nothing that software sees. Its ports, registers, values and behaviour at the ports are those of release 4.0 cycle for cycle, ``ID`` included (still 0x4B44_5603), and so are the timing of the register port and every port budget. It changes only which test pin drives the test enable of the clock gates (integration notes, section Test).

Release 5.0 has the ports, registers, outcomes and port timing of release 4.1.

Ports
-----

Frame-store fill port (north edge, ``clk``, 3.9 ns input and output delay)

================== ===== ===== ===============================================================
port               dir   bits  function
================== ===== ===== ===============================================================
``fs_req_valid``   out   1     a tile request is offered
``fs_req_ready``   in    1     the frame store takes the request
``fs_req_tile_x``  out   8     tile column of the request (source x divided by 8)
``fs_req_tile_y``  out   8     tile row of the request (source y divided by 8)
``fs_data_valid``  in    1     a return beat is offered
``fs_data_ready``  out   1     the block takes return beats
``fs_data``        in    64    return beat: bits 31:0 the even pixel, bits 63:32 the odd pixel
================== ===== ===== ===============================================================

Pixel output (east edge, ``clk``, 2.9 ns input and output delay)

================== ===== ===== ===============================================================
port               dir   bits  function
================== ===== ===== ===============================================================
``px_valid``       out   1     a filtered pixel is offered
``px_ready``       in    1     the keyer takes the pixel
``px_data``        out   30    pixel: bits 29:20, 19:10 and 9:0 are the three components
``px_line_end``    out   1     the pixel is the last of its output line
``px_field_end``   out   1     the pixel is the last of the output window
================== ===== ===== ===============================================================

Register port and field start (west edge)

================== ===== ===== ========== ==============================================================
port               dir   bits  clock      function
================== ===== ===== ========== ==============================================================
``cfg_req``        in    1     cfg_clk    request, four-phase
``cfg_write``      in    1     cfg_clk    1 for a write, 0 for a read
``cfg_addr``       in    12    cfg_clk    register address
``cfg_wdata``      in    32    cfg_clk    write data
``cfg_ack``        out   1     cfg_clk    acknowledge, four-phase
``cfg_rdata``      out   32    cfg_clk    read data, valid while ``cfg_ack`` is 1 after a read
``field_start``    in    1     clk        start of a video field, 2.9 ns input delay
================== ===== ===== ========== ==============================================================

Clocks, resets and test

================== ===== ===== ====================================================================================
port               dir   bits  function
================== ===== ===== ====================================================================================
``clk``            in    1     core clock, 148.5 MHz, south edge centre
``rst_n``          in    1     reset of the ``clk`` domain, active low, asynchronous assertion
``cfg_clk``        in    1     configuration clock, 50 MHz
``cfg_rst_n``      in    1     reset of the ``cfg_clk`` domain, active low, asynchronous assertion
``test_mode``      in    1     1 in every test mode: reset synchronizers bypassed, and up to 4.0 clock gates open
``scan_en``        in    1     1 during scan shift, and from 4.1 it opens the clock gates
``scan_in``        in    8     scan chain inputs, one for each chain
``scan_out``       out   8     scan chain outputs
================== ===== ===== ====================================================================================

In functional operation ``test_mode`` and ``scan_en`` are 0. The scan chains are inserted during layout; in the RTL ``scan_out`` is 0 and ``scan_in`` is not read.

Frame-store fill port
---------------------

A request names one 8x8 source tile. ``fs_req_valid`` rises with ``fs_req_tile_x`` and ``fs_req_tile_y`` and falls on the edge of the transfer. At most one request is outstanding. After the request transfer the frame store returns exactly 32 beats, in order, each taken when ``fs_data_valid`` and ``fs_data_ready`` are both 1. Beat k (0 to 31) carries row k / 4 of the tile, columns 2(k mod 4) in bits 31:0 and 2(k mod 4) + 1 in bits 63:32. A pixel word holds its three components in bits 29:20, 19:10 and 9:0, as ``px_data`` does. Bits 31:30 are stored and never used.

``fs_data_ready`` rises on the first edge after the edge of the request transfer, so the first beat can be taken one edge later, and falls on the edge that takes the 32nd beat. It is 0 at all other times, so a beat offered outside a fill is never taken. Any delay between beats is allowed. The next request is raised no earlier than the edge after the 32nd beat.

While ``rst_n`` is low, ``fs_req_valid`` and ``fs_data_ready`` are 0. The port carries no request identifier: the frame store must abandon the returns of an outstanding request when ``rst_n`` falls (see the integration notes).

Pixel output
------------

Pixels leave in raster order of the output window, left to right and top to bottom. ``px_line_end`` is 1 with the last pixel of each line and ``px_field_end`` with the last pixel of the window, which also has ``px_line_end``. ``px_ready`` may change in any cycle; it acts in its own cycle, so a pixel is never repeated or lost whatever the pattern of ``px_ready``. While ``px_ready`` is held low the block stops after it holds 8 pixels at the port: one in the port register and 7 in the output FIFO. When ``px_ready`` rises again these 8 leave on consecutive edges. ``px_valid`` is 0 while ``rst_n`` is low.

Register port
-------------

A transfer is four-phase. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and holds them until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is 1. The host then drops ``cfg_req``, and ``cfg_ack`` falls after it. ``cfg_ack`` never falls while ``cfg_req`` is 1, except on ``cfg_rst_n``. The next request may be raised once ``cfg_ack`` is 0. A request is taken on a ``cfg_clk`` edge at which ``cfg_req`` is 1 and the port is idle; the block copies the address, direction and write data at that edge, so the host may change them once ``cfg_ack`` has risen. Every write is acknowledged, including a refused one.

A transfer takes the request through a two-flop synchronizer into ``clk``, one ``clk`` cycle for the access, and the acknowledge through a two-flop synchronizer back into ``cfg_clk``. With synchronizers that resolve at once, the timing is as follows:

- the access lands on the third ``clk`` edge after the ``cfg_clk`` edge that takes the request;
- ``cfg_ack`` rises on the third or fourth ``cfg_clk`` edge after that edge (60 or 80 ns);
- ``cfg_ack`` falls on the first ``cfg_clk`` edge that samples ``cfg_req`` at 0;
- the port takes the next request no earlier than the third or fourth ``cfg_clk`` edge after the edge on which ``cfg_ack`` rose.

A synchronizer that resolves late adds one cycle of its receiving clock. If ``clk`` stops during a transfer, the request stays pending in ``cfg_clk``, and the access is performed once, when ``clk`` runs again.

Registers
---------

Addresses are register numbers. Registers are 32 bits; bits that the table leaves out read as 0 and ignore writes. An address that the table leaves out reads as 0 and ignores writes. The shadow set is read and written by the register port. The active set, which the engine uses, is a copy of the shadow set and cannot be read. All registers reset to 0 on ``rst_n``.

=============== ============ ========= ==========================================================================
address         name         access    fields
=============== ============ ========= ==========================================================================
0x000           ``ID``       read      0x4B44_5603 (releases 1.1 and 1.2: 0x4B44_5602, release 1.0: 0x4B44_5601)
0x001           ``STATUS``   read      bit 0 ``COMMIT``, bit 1 ``REFUSED``, bit 2 ``START_PENDING``, bit 3 ``FIELD_ACTIVE``, bit 4 ``OVERRUN``
0x002           ``CONTROL``  write     bit 0 writes 1 to ``COMMIT``, bit 1 clears ``REFUSED``, bit 2 clears ``OVERRUN``; reads as 0; never refused
0x010           ``PROGRAM``  shadow    bits 3:0 ``LENGTH``; bits 2k+17:2k+16 mirror of step k (k = 0 to 7)
0x020 + 4m      ``MIRROR_A`` shadow    bits 15:0 normal component a of mirror m (m = 0 to 3), signed Q1.14
0x021 + 4m      ``MIRROR_B`` shadow    bits 15:0 normal component b of mirror m, signed Q1.14
0x022 + 4m      ``MIRROR_C`` shadow    bits 31:0 offset c of mirror m, signed, 18 fraction bits
0x030           ``OUT_SIZE`` shadow    bits 11:0 window width, bits 27:16 window height, in pixels
0x031           ``SRC_LAST`` shadow    bits 10:0 last source column (W - 1), bits 26:16 last source row (H - 1)
0x032           ``START_X``  shadow    source x of the first output pixel, signed, 16 fraction bits
0x033           ``START_Y``  shadow    source y of the first output pixel
0x034           ``STEP_XX``  shadow    source x step from one pixel to the next in a line
0x035           ``STEP_YX``  shadow    source y step from one pixel to the next in a line
0x036           ``STEP_XY``  shadow    source x step from one line start to the next
0x037           ``STEP_YY``  shadow    source y step from one line start to the next
=============== ============ ========= ==========================================================================

``LENGTH`` values 9 to 15 act as 8. A window width or height of 0 gives an empty window.

A write to ``CONTROL`` is carried out whatever ``COMMIT`` is, and never sets ``REFUSED``. While ``COMMIT`` is 1, a 1 in bit 0 leaves it at 1 and a 0 leaves it unchanged, so only a copying swap or ``rst_n`` clears ``COMMIT``. A 1 in bit 1 clears ``REFUSED`` and a 1 in bit 2 clears ``OVERRUN``, each leaving the other flags unchanged.

Status bits

================== =================================================================================
bit                meaning
================== =================================================================================
``COMMIT``         the shadow set is committed and waits to be copied at a field start
``REFUSED``        sticky: a shadow write was discarded because ``COMMIT`` was 1
``START_PENDING``  a field start has been registered and waits for the previous field to leave
``FIELD_ACTIVE``   a field has started and its last pixel has not yet left the pixel port
``OVERRUN``        sticky: a start event was registered while ``FIELD_ACTIVE`` or ``START_PENDING`` was 1, so a field leaves late (but see an empty window, below). Cleared by a 1 in ``CONTROL`` bit 2 and by ``rst_n``
================== =================================================================================

Coefficient sets and field start
--------------------------------

Software writes the shadow set, then writes 1 to ``CONTROL`` bit 0, which sets ``COMMIT``. While ``COMMIT`` is 1, every write to a shadow register is acknowledged and discarded, and sets ``REFUSED``. Writes to ``ID``, ``STATUS`` or an unlisted address are ignored and never set ``REFUSED``. Software waits for the copy by polling ``STATUS`` until ``COMMIT`` is 0.

``field_start`` is sampled on every rising edge of ``clk``. A start event is a sample of 1 after a sample of 0, so a level held for several cycles is one event. The samples reset to 1, so a level held high through ``rst_n`` is not an event until it has been sampled low. A start event sets ``START_PENDING`` and records the value that ``COMMIT`` has at that edge. The swap takes place in the first cycle in which ``START_PENDING`` is 1 and ``FIELD_ACTIVE`` is 0, that is once the last pixel of the previous field has been taken at the pixel port. At the swap:

- if the recorded commit is 1, the active set takes the shadow set and ``COMMIT`` is cleared; otherwise the active set is unchanged, and ``COMMIT`` keeps its value;
- every cache tag is made invalid;
- ``START_PENDING`` is cleared, and ``FIELD_ACTIVE`` is set unless the active window is empty;
- the address generator starts the window.

A commit that is made after a start event and before its swap is not used by that swap; it waits for the next start event. A second start event before the swap merges with the first and records ``COMMIT`` again.

The delays count rising edges of ``clk`` from edge 0, the first edge that samples ``field_start`` at 1 after a 0; the start event is the cycle after edge 0. Edge 1 sets ``START_PENDING`` and records ``COMMIT``. If the previous field has already left (``FIELD_ACTIVE`` is 0), the swap is the cycle between edges 1 and 2, and the active set, ``COMMIT``, ``START_PENDING``, ``FIELD_ACTIVE`` and the tags change on edge 2: the swap lands 2 cycles after the edge that first samples ``field_start`` at 1. The first pixel drawn with the new set is offered at the pixel port on edge 55, 53 cycles after the swap, and can be taken on edge 56, at the earliest. The earliest needs a program of at most ``FOLD_STAGES`` steps, a first footprint within one tile, ``fs_req_ready`` at 1 when the tile request rises on edge 15, and ``fs_data_valid`` at 1 from edge 17, so that the 32 beats are taken on edges 18 to 49. Each further pass of the fold ring adds 4 x ``FOLD_STAGES`` + 1 cycles (9), to the tile request as well, so with P passes the request rises on edge 15 + 9(P - 1). The first pixel is offered on the sixth edge after the edge that takes the last beat of the last fill that stalls the pipeline before the pixel reaches the output FIFO. That fill may be one for a pixel behind it, since a miss stalls the whole pipeline. Each cycle that the frame store waits therefore adds exactly one cycle.

While a field is active, ``FIELD_ACTIVE`` falls on the edge after the one, t, that takes its last pixel at the pixel port. The swap of a pending start is then the cycle between edges t + 1 and t + 2, and lands on edge t + 2. A start event whose first 1 is sampled on edge t or earlier comes before that swap and merges with the pending start; one sampled on edge t + 1 is in the cycle of the swap; one sampled on edge t + 2 or later comes after it and waits for the new field to leave.

A start event sets ``OVERRUN`` on edge 1, the edge that sets ``START_PENDING``, when ``FIELD_ACTIVE`` or ``START_PENDING`` is 1 in the cycle of the event. Round the end of a field with a start pending, an event whose first 1 is sampled on edge t or earlier, on edge t + 1 (the swap cycle, where ``FIELD_ACTIVE`` is 0 and ``START_PENDING`` still 1) or on edge t + 2 or later therefore sets it. A start event while no field is active and no start is pending never sets it. If the swap at the end of the field copies an empty window, ``FIELD_ACTIVE`` stays 0 after it: an event sampled on edge t + 1 then still sets ``OVERRUN``, although its own swap follows two edges after the event and no field is late, and one sampled on edge t + 2 or later does not set it. A clearing write in the cycle of a setting event loses to the set. Software that sees ``OVERRUN`` knows that at least one field reached the keyer late, and clears the bit by writing 1 to ``CONTROL`` bit 2. In releases 1.1 and 1.2 only ``FIELD_ACTIVE`` set it, so an event in the swap cycle left it 0 although its field was late.

Where requests meet
-------------------

============================================== =========================================================================================
case                                           outcome
============================================== =========================================================================================
shadow write while ``COMMIT`` is 1             acknowledged, discarded, ``REFUSED`` set
``CONTROL`` write while ``COMMIT`` is 1        carried out, never refused: ``REFUSED`` is not set, ``COMMIT`` stays 1 whatever bit 0 is, bit 1 clears ``REFUSED`` and bit 2 clears ``OVERRUN``
shadow write in the cycle of a copying swap    the copy takes the old value; the write is then accepted into the shadow set
commit write in the cycle of a copying swap    the swap clears ``COMMIT`` and the write sets it again, so ``COMMIT`` ends 1
commit write in the cycle of a start event     the event records ``COMMIT`` as it was before the write
start event in the cycle of a swap             the swap takes the earlier event; the new one sets ``START_PENDING`` again, records ``COMMIT`` as the swap leaves it and sets ``OVERRUN``, since ``START_PENDING`` is 1 in the swap cycle. At the end of a field this is a first 1 of ``field_start`` sampled on the edge after the one that takes the last pixel; one edge earlier the event merges with the pending start, one edge later it follows the swap
start event one edge before a swap             the first 1 is sampled on the edge that takes the last pixel, with a start pending: the event merges with the pending start and sets ``OVERRUN``
start event one edge after a swap              the event waits for the new field to leave and sets ``OVERRUN``, since the new field is active
start event round a swap to an empty window    ``FIELD_ACTIVE`` stays 0 after the swap, so an event in the swap cycle sets ``OVERRUN`` and swaps two edges after its first sample, and one an edge later neither sets ``OVERRUN`` nor waits
clearing write in the cycle of an overrun      ``OVERRUN`` stays 1: the set wins over the clear, also for an event one edge before, in or one edge after a swap. A clearing write one cycle earlier also leaves it 1, and one cycle later clears it
start event while the previous field drains    the swap waits until the last pixel has been taken at the pixel port
fill write against a tile read                 never meet: reads stop during a fill, and a lookup repeats only after the last beat is written. Since 4.0 both use the one port of each SRAM
output back-pressure against a miss stall      both stop the pipeline; the output stage goes on handing queued pixels to the keyer during a miss
============================================== =========================================================================================

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through a two-flop synchronizer in their own domain. Inputs of a domain are first sampled on the third rising edge of its clock after its reset rises. Both clocks run during a reset.

============== ============================== =====================================================================================
reset          minimum length                 what it does alone
============== ============================== =====================================================================================
``rst_n``      4 ``clk`` cycles               clears every ``clk`` register: shadow and active sets, ``STATUS``, tags, fill, pipeline, output FIFO, the ``clk`` side of the register port. SRAM contents stay but are unused, since every tag is invalid. A register transfer in flight is acknowledged. It takes effect either before the reset, which then clears a write, or after the reset ends, on the reset registers; a read returns the value read at that time. The ``clk``-side read-data register, which the access loads, has no reset for this reason.
``cfg_rst_n``  3 ``cfg_clk`` cycles           clears the request and acknowledge registers of the register port and the ``cfg_rdata`` register, so ``cfg_ack`` and ``cfg_rdata`` are 0. The held address, data and direction registers have no reset and do not load while the reset is asserted. A write in flight is performed once with its own address and data, or not at all, and is not acknowledged. A request still held by the host after the reset is taken as a new transfer. ``STATUS``, ``OVERRUN`` included, keeps its value.
both           the longer of the two          as both rows
============== ============================== =====================================================================================

The ``cfg_rst_n`` length covers the request's fall through the ``clk`` synchronizer (3 ``clk`` cycles, 20.2 ns) and the acknowledge's fall, so that the port is idle in both domains when the reset ends. No port accepts a transfer while the logic behind it is in reset: ``fs_data_ready``, ``fs_req_valid`` and ``px_valid`` are 0 while ``rst_n`` is low, start events are not registered, ``cfg_ack`` is 0 while ``cfg_rst_n`` is low, and no new transfer is acknowledged while ``rst_n`` is low.
