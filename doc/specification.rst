Khanka-DVE specification
========================

Khanka-DVE is the kaleidoscope fold-and-resample engine of a DVE channel. It walks an output window in raster order, maps each output pixel to a source position with an incremental affine transform, folds that position through a program of up to eight conditional mirror reflections, reads the 2x2 source footprint from a cache of sixteen 8x8 tiles, filters it bilinearly and hands the pixel to the keyer. The block is one flat level, ``khanka_dve``, in IHP SG13G2, with a core clock ``clk`` of 148.5 MHz (6.734 ns) and a configuration clock ``cfg_clk`` of 50 MHz. It holds four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` single-port SRAMs, one for each tile bank (releases 1.0 to 3.0 held the two-port ``RM_IHPSG13_2P_256x32_c2_bm_bist``).

The ports, registers and the outcome of every meeting of requests are given in the interface document. Releases 1.1 to 1.3 change only the register block (``STATUS`` bit 4 ``OVERRUN`` and its rule, and the value of ``ID``). Release 2.0 keeps the function of 1.3 cycle for cycle, release 3.0 that of 2.0 at a faster clock, release 4.0 that of 3.0 with each bank on a single-port SRAM, release 4.1 that of 4.0 with the clock gates' test enable taken from ``scan_en`` (section Clock gating and power), and release 5.0 that of 4.1 in a 2:1 die for the slot of a second chip, with the words of each read taken on the edge after the read. Every rule of this document therefore holds for all of them, except the outline and the power limit, which are given for each release (sections Floorplan and Clock gating and power), and the taking of the read words (section Memory). The reference model in ``model/`` implements every rule of this document bit-exactly, and the testbench compares every pixel against it.

Number formats
--------------

================ ======================== ======================================
quantity         format                   raw range
================ ======================== ======================================
coordinate x, y  signed, 4 fraction bits  -32768 to 32767 (-2048.0 to 2047.9375)
mirror a, b      signed Q1.14             -32768 to 32767
mirror c         signed, 18 fraction bits 32 bits
affine registers signed, 16 fraction bits 32 bits
pixel component  unsigned                 0 to 1023
================ ======================== ======================================

Below, X, Y, A, B and C stand for the raw integers, and ``>>`` is an arithmetic shift, which rounds towards minus infinity. ``sat16(v)`` limits v to -32768 to 32767.

Address generator
-----------------

At the swap the generator loads the row accumulators (RX, RY) and the pixel accumulators (PX, PY) with ``START_X`` and ``START_Y``. For each output pixel, in raster order, it issues the coordinate

    X = sat16((PX + 2048) >> 12), Y = sat16((PY + 2048) >> 12),

with the sums taken in 33 bits, which is rounding to nearest with ties up. It then adds ``STEP_XX`` and ``STEP_YX`` to PX and PY. After the last pixel of a line it adds ``STEP_XY`` and ``STEP_YY`` to RX and RY and loads PX and PY from them. Every accumulator addition wraps modulo 2^32. The generator marks the last pixel of each line and of the window.

Fold unit
---------

The program has ``LENGTH`` steps (values above 8 act as 8). Step k uses mirror m = ``PROGRAM`` bits 2k+17:2k+16. A step with mirror (A, B, C) computes

    D = A*X + B*Y + C

exactly (at most 34 bits signed, 18 fraction bits). If D is negative the point is reflected:

    X' = sat16((X*2^28 - 2*D*A + 2^27) >> 28)
    Y' = sat16((Y*2^28 - 2*D*B + 2^27) >> 28)

otherwise X' = X and Y' = Y. This is x - 2da and y - 2db, each rounded once to 4 fraction bits, to nearest with ties up, and saturated. The normal need not have unit length; the rule is applied as written.

The fold unit has ``FOLD_STAGES`` (S) identical fold stages in a ring. A pixel enters with pass count 0. In pass p, stage s executes step p*S + s if that step is below ``LENGTH``, and otherwise passes the point on. A pixel takes P = max(1, ceil(LENGTH / S)) passes. After its last stage a pixel with passes left returns to the fold input with its pass count incremented, and has priority over a new pixel from the address generator. No coefficient is derived from the active set ahead of use, so the first pixel of a field folds with the coefficients copied at its swap with no further latency.

Tap generator
-------------

For a folded point (X, Y) and a source window of W columns and H rows (``SRC_LAST`` gives W - 1 and H - 1):

    x0 = X >> 4, x1 = x0 + 1, fx = X mod 16 (bits 3:0)
    y0 = Y >> 4, y1 = y0 + 1, fy = Y mod 16

Each tap t is brought into the window by ``r(t) = clamp(t < 0 ? -t : (t > L ? 2L - t : t), 0, L)``, with L = W - 1 for columns and H - 1 for rows. The reflected horizontal taps either differ by exactly one, and so in column parity, or are equal; the same holds vertically.

Resampler
---------

With p00 = S(x0', y0'), p01 = S(x1', y0'), p10 = S(x0', y1') and p11 = S(x1', y1'), each 10-bit component is filtered as

    v = ((16-fx)(16-fy)*p00 + fx(16-fy)*p01 + (16-fx)fy*p10 + fx*fy*p11 + 128) >> 8

which is one rounding to nearest with ties up. Source words and ``px_data`` hold the three components in bits 29:20, 19:10 and 9:0, and each component is filtered into the same bits of ``px_data``. The hardware computes it as a horizontal pass h = (16-fx)*p0 + fx*p1 (14 bits) on each row and a vertical pass ((16-fy)*h0 + fy*h1 + 128) >> 8, which is the same sum. The result never exceeds 1023.

The horizontal pass is computed as 16*p1 + w*(p0 - p1), one product, with w the even column's weight. At w = 0 it is 16*p1 and at w = 16 it is 16*p0 for any data, so those two weights are chosen after the product, and the bank of weight 0 never reaches the sum. The vertical pass masks the row of weight 0 before its product instead, since there the data arrive after the weight.

Cache and tile memory
---------------------

Source pixel (x, y) lies in tile (tx, ty) = (x >> 3, y >> 3). The cache is direct-mapped with 16 lines, line = {ty[1:0], tx[1:0]}, and holds a tag {tx[7:2], ty[7:2]} and a valid bit for each line in flip-flops. An aligned 32x32 source region maps onto all 16 lines without conflict.

Pixel (x, y) is stored in bank {y[0], x[0]} (bank 0 even rows and even columns, bank 1 even rows and odd columns, bank 2 odd rows and even columns, bank 3 odd rows and odd columns), at word {line, y[2:1], x[2:1]}. A footprint therefore reads each bank once. Each bank looks up the tag of the tile of its own tap, so a footprint across a tile corner makes four lookups in one cycle. A bank that no tap uses (equal taps after reflection) makes no lookup.

A miss is a used bank whose line is invalid or holds another tag. On a miss the controller requests the tile of the first missing bank in bank order, marks its line invalid, writes the 32 returned beats into the SRAMs (each beat writes one word in each of the two banks of its row parity), and sets the tag after the last beat has been written. The lookup then repeats, and the next missing tile, if any, is requested. A footprint needs at most four fills. Every tag is made invalid at each swap and by ``rst_n``.

Memory
------

Each bank is one ``RM_IHPSG13_1P_256x32_c2_bm_bist``, a single-port SRAM of 256 words of 32 bits clocked by ``clk`` at ``A_CLK``. One port serves both fills and reads because the cache never reads and fills a bank in the same cycle. A miss stalls the whole pipeline in the cycle of its tag compare, the missing line stays invalid until its last beat is written, and the lookup repeats only after that.

The wrapper ``sram_1p_256x32`` keeps the ports of the two-port wrapper of release 3.0 (write enable, address and data, read enable and address, read data), so ``tile_ram`` and everything above it are those of 3.0. It drives the macro's pins as follows:

================= ========================================================================
pin               driven by
================= ========================================================================
``A_CLK``         ``clk``
``A_MEN``         the write enable OR the read enable
``A_WEN``         the write enable
``A_REN``         the complement of the write enable
``A_ADDR``        the fill address while the write enable is 1, the read address otherwise
``A_DIN``         the fill data
``A_BM``          all ones
``A_DLY``         1
``A_BIST_*``      0, so the BIST is inactive
``A_DOUT``        the read data, taken by the bank's capture registers or held registers
================= ========================================================================

The write enable comes from registers (``beat_valid``, ``beat_window`` and the beat count), so the address select adds one multiplexer level and no stall logic in front of ``A_ADDR``. The read enable carries the stall and reaches ``A_MEN`` through one OR gate. An assertion in the wrapper requires that the write and read enables are never 1 in the same cycle.

The macro's datasheet (operation table and timing diagram) gives ``A_DOUT`` after a read, after a write-through and during no operation. It gives no value after a plain write (``A_MEN`` and ``A_WEN`` at 1, ``A_REN`` at 0), which is what every fill beat is, so the pixels must not depend on ``A_DOUT`` after a write. The words of a read are therefore taken from ``A_DOUT`` on the edge after the read, which comes before any write. The capture registers load behind the global enable (``pipe_en``). When the pipeline stands on the edge after a read, a held register per bit copies ``A_DOUT`` on that edge, and the capture registers take the copy when the pipeline moves again. A bank is not read again while its outputs hold the word asked for, and any fill beat into a bank ends that, so that skip reads ``A_DOUT`` only after a read or no operation. A bank of weight 0 that is not read may show any word, and the resampler keeps it out of the sum (section Resampler). Releases 4.0 and 4.1 have no held registers. Their capture registers take a word read just before a miss only after the fill, so their pixels rest on ``A_DOUT`` keeping the last word read across a plain write, which the kit's simulation model does and the datasheet does not give.

``A_REN`` is the complement of the write enable. Because that comes from registers, the stall path reaches ``A_MEN`` alone. The alternative, ``A_REN`` driven by the read enable, would save the energy of idle edges but would make ``A_REN`` a second stall-path pin, with the larger hold requirement at the fast corner (0.189 ns against 0.177 ns for ``A_MEN``). The idle term stays as in 3.0, whose ``B_REN`` was tied to 1 (section Clock gating and power).

Pipeline
--------

=================== ======= ================================================================================
stage               cycles  registers loaded at its end
=================== ======= ================================================================================
address generator   2       accumulators, then the rounded coordinate with line and window flags
fold input          1       fold input register: the recirculating pixel, else the new one, with stage 0's coefficients
fold stage (x S)    4       products a*x and b*y; D; the four partial products of D*a and D*b; the folded point
tap generator       1       reflected taps, fractions, bank words and tile numbers of the footprint
lookup              1       tag compare; the SRAM addresses stand at the macro pins during this cycle
SRAM read           1       capture registers beside the macro pins load ``A_DOUT``, or its held copy after a stall
horizontal pass     1       bank swap and horizontal interpolation of both rows
vertical pass       1       vertical interpolation and rounding, written into the output FIFO
output register     1       ``px_data`` and flags
=================== ======= ================================================================================

Each fold stage selects the coefficients of the stage after it in its last cycle, from the pass count it carries, so no multiplier follows a coefficient multiplexer in the same cycle. The product D*A is split as D = Dh*2^17 + Dl, with Dl unsigned 17 bits, so that every cycle holds at most one product of about 16x16 bits.

The hit latency, from the edge that loads the folded point into the last fold stage's output register to the edge that loads the pixel into the output port register, is 6 cycles (tap generator, lookup, SRAM read, horizontal pass, vertical pass, output register), against a limit of 7. It is measured by ``make latency``.

Flow control
------------

All registers from the address generator to the output FIFO's write are loaded under one global enable, the inverse of the stall. The stall is the OR of a miss in the lookup cycle (including the cycles of a fill) and the registered almost-full flag of the output FIFO. The stall acts in the cycle of the tag compare. It reaches every pipeline enable and, through each bank's read enable and the wrapper's OR gate, the ``A_MEN`` pins of all four SRAMs in that cycle, so no bank is read while the pipeline stands. The words of the previous read are taken on the next edge, by the capture registers or by the held registers (section Memory). While the lookup stage holds a pixel, a bank's read enable is the global enable, qualified so that a bank is read only when it is needed: its bilinear weight is not zero, and its outputs do not already hold the word asked for. Each bank forms its read enable from the hit apart from the global enable's tree, in a gate that drives only that read enable, and the registers of the held word load from a second gate of their own. The RTL writes a copy of the hit for each bank, which synthesis joins into one net that drives those eight gates. Both enables equal the global enable qualified as above in every cycle, which an assertion checks in simulation. Clock gates carry the enable to register groups, so the stall drives clock-gate enables and SRAM pins rather than every flop enable.

The address generator issues a pixel only in a cycle in which the global enable is 1 and no recirculating pixel takes the fold input. That recirculation flag is a register, loaded one cycle ahead from the pass count in the last stage, so it stays out of the stall tree. A pixel that recirculates keeps its place in order, since every pixel of a field takes the same number of passes.

The output stage is outside the global enable. The output FIFO holds 8 pixels. Its almost-full flag is registered from the next occupancy, and is 1 when the FIFO would hold 7 or more, which leaves room for the one pixel that can be written before the stall acts. The flag's next value is chosen by this cycle's write and read among three compares of the registered occupancy (at least 6 for a write alone, at least 8 for a read alone, at least 7 otherwise), so that the stall only selects. ``px_ready`` acts in its own cycle on the FIFO read and on the output port register beside the east pins. ``fs_req_ready`` in the same way clears ``fs_req_valid`` in its own cycle, in the request register beside the north pins. ``fs_data`` and ``fs_data_valid`` are registered at the north edge with no logic before them, and each beat is written into the SRAMs in the next cycle. ``fs_data_valid`` also enables the clock gate of the beat's data register, which loads valid beats alone.

Throughput
----------

On hits, a program of at most S steps gives one pixel per cycle. A longer program gives one pixel every P cycles. Each miss adds the fill: the request, the frame store's latency and 32 beats. The sustained workload of the testbench, a three-mirror kaleidoscope with a four-step program over a 128x128 window whose footprints stay in one aligned 32x32 source region, must give at least 0.45 pixels per cycle. Its frame store offers the first beat of each fill so that it is taken on the 40th edge after the edge of the request transfer, and the other beats on the edges that follow, with ``fs_req_ready`` and ``px_ready`` held at 1. Its registers are:

============== ============= ==================================================================
register       value         meaning
============== ============= ==================================================================
``PROGRAM``    0x0024_0004   ``LENGTH`` 4, steps 0 to 3 on mirrors 0, 1, 2 and 0
``MIRROR_A`` 0 0x0000_C2DC   a = -0.95532
``MIRROR_B`` 0 0x0000_ED16   b = -0.29553
``MIRROR_C`` 0 0x0100_2A1C   c = 64.04112
``MIRROR_A`` 1 0x0000_2EF3   a = 0.73358
``MIRROR_B`` 1 0x0000_D482   b = -0.67957
``MIRROR_C`` 1 0x0005_A144   c = 1.40749
``MIRROR_A`` 2 0x0000_0E31   a = 0.22174
``MIRROR_B`` 2 0x0000_3E68   b = 0.97510
``MIRROR_C`` 2 0xFF2A_34A0   c = -53.44861
``MIRROR_A`` 3 0x0000_2D41   a = 0.70709, not used by the program
``MIRROR_B`` 3 0x0000_D2BF   b = -0.70709, not used by the program
``MIRROR_C`` 3 0x0040_0000   c = 16.0, not used by the program
``OUT_SIZE``   0x0080_0080   128 x 128 pixels
``SRC_LAST``   0x00FF_00FF   source of 256 x 256 pixels
``START_X``    0x002A_4EA3   42.30717
``START_Y``    0x0023_CAAC   35.79169
``STEP_XX``    0x0000_2416   0.14096
``STEP_YX``    0x0000_0D22   0.05130
``STEP_XY``    0xFFFF_F2DE   -0.05130
``STEP_YY``    0x0000_2416   0.14096
============== ============= ==================================================================

The three mirrors bound a triangle round (48, 48) with an inradius of 4 source pixels, and the window samples it at a scale of 0.15. With all 16 tiles of the region filled once, at about 75 cycles a fill, against 32,768 cycles of folding at P = 2, it would give about 0.48. The testbench prints it as ``FIGURE pixels_per_cycle``: output pixels over the cycles from the edge that samples ``field_start`` at 1 to the edge that transfers the last pixel. A separate run with a program of S steps whose footprints fall in one tile after its single miss prints ``FIGURE hit_pixels_per_cycle``: pixels over the cycles from the first to the last pixel transfer, both counted, which must be 1.0.

Clock gating and power
----------------------

The workload's power at the typical corner, counted over the testbench's workload run at 148.5 MHz, and its energy are limited for each release:

============ ======== ========= ==================================================
release      power    energy    source
============ ======== ========= ==================================================
4.0 and 4.1  28.48 mW 6,478 nJ  release 3.0's figures (run 28)
5.0          28.70 mW 6,528 nJ  the 5.0 budget on 4.0's measured power (run 31)
============ ======== ========= ==================================================

The limit of 4.0 and 4.1 keeps the single-port derivative from spending more than 3.0. The 2:1 die of 5.0 has a half-perimeter 92.3 um longer than that of 4.0, and its units are placed anew, so its budget adds 0.12 mW for the clock tree and the top-level nets and 0.15 mW for the re-placed units to 4.0's figures (physical design document, section Release 5.0). The run takes no more cycles (33,310 from the start event to the last pixel) and no more time (227,445 ns) than in release 3.0, so that no saving comes from a longer or slower run. Release 3.0's own goals were 28.98 mW and 6,590 nJ, bounded from the 2.0 RTL laid out at 6.734 ns.

The SRAMs' energy comes from the kit's typical Liberty view, which gives ``A_CLK`` an energy for each edge by the enables at that edge:

=================================================== ===============
enables at 1                                        energy per edge
=================================================== ===============
``A_MEN`` and ``A_REN`` (read)                      26.0 pJ
``A_MEN`` and ``A_WEN`` (write)                     33.4 pJ
``A_MEN``, ``A_WEN`` and ``A_REN`` (write through)  37.7 pJ
``A_REN`` alone                                     0.30 pJ
none                                                0
=================================================== ===============

Every idle edge of a macro has ``A_REN`` alone at 1, as every idle edge of 3.0 had ``B_REN``, and costs 0.30 pJ, about 41 nJ of the workload for the four macros.

A register that loads on a few events has a clock gate of its own, and keeps its value with its clock stopped rather than through a hold multiplexer:

======================================== ================================================= =======
registers                                gate enable                                       gates
======================================== ================================================= =======
each shadow register of the              a shadow write that is not refused, to the        21
configuration set                        register's address
the active configuration set             the swap that copies the shadow set               1
each cache tag line                      the end of a fill of that line                    16
the fill port's beat data register       ``fs_data_valid``                                 1
each output FIFO entry                   not full, and the write pointer on the entry      8
the pipeline stages (as in 1.0)          the global enable                                 11
the held registers of each channel (5.0) the global enable of the last edge and not that   2
                                         of this one
======================================== ================================================= =======

The gates are hand-written instances of the ``clock_gate`` wrapper. Up to release 4.0 ``test_mode`` opens every one of them, so in capture the new gates are open too, and their enables, which were multiplexer selects in 1.3, are not observed by scan. From release 4.1 on ``scan_en`` opens them instead (below). Up to 4.1 no new enable comes from the stall: each comes from registers, or from ``fs_data_valid``. The held registers' gates of 5.0 take the stall, as the pipeline's gates do. An SRAM bank is read only when its bilinear weight is not zero and its outputs do not already hold the word asked for. The last word read is kept for each bank until the next fill beat into that bank. The beat register and the read enables are the only points at which 2.0 loads differently from 1.3, and neither shows at a port.

Clock gates in shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 58 gates (60 in 5.0) is one ``sg13g2_slgcp_1`` cell, the instance ``u_cell`` of its wrapper. The cell's latch is transparent while ``CLK`` is low and holds ``GATE`` OR ``SCE``, and the next high phase of the clock passes only when the latch holds 1. ``GATE`` carries the gate's enable from the table above and ``SCE`` its test enable. Releases 2.0 to 4.0 drive every ``SCE`` from ``test_mode``, and releases 4.1 and 5.0 drive every ``SCE`` from ``scan_en``. A register behind a gate therefore behaves as follows:

========== ============= =========== ============================================ ============================================
mode       ``test_mode`` ``scan_en`` release 4.0                                  releases 4.1 and 5.0
========== ============= =========== ============================================ ============================================
function   0             0           loads on an edge at which its enable is 1    as in 4.0
shift      1             1           gate open, shifts on every edge              gate open, shifts on every edge
capture    1             0           gate open, loads its D whatever its enable   loads its D only if its enable is 1, and
                                                                                  keeps its value otherwise
========== ============= =========== ============================================ ============================================

In function ``SCE`` is 0 in both releases, so 4.1 is 4.0 cycle for cycle. In shift every gate is open in both, through ``test_mode`` in 4.0 and through ``scan_en`` in 4.1. In capture the 4.0 gates stand open whatever their enables, so no scan test can observe an enable or the logic that forms it. From 4.1 on the unload of the registers behind a gate shows whether its enable was 1 at the capture edge.

From 4.1 on ``test_mode`` has one duty left. It selects the bypass of both reset synchronizers (``u_rst_sync.u_bypass`` and ``u_cfg_rst_sync.u_bypass``), so that in shift and in capture ``rst_n`` and ``cfg_rst_n`` reach the registers of their domains straight from their pins.

Because the latch follows ``SCE`` while the clock is low, ``scan_en`` must settle at every ``SCE`` pin between its change and the next rising edge of the gate's clock. A late fall would leave a gate open for the capture, and a late rise would leave it closed for the first shift edge. The integration notes give the tester's sequence (section Test).

In the RTL of 5.0 every clock gate's test enable is ``scan_en``. Every unit that holds gates (``addr_gen``, ``cache_ctrl``, ``cfg_regs``, ``fold_stage``, ``fold_unit``, ``out_buf``, ``resampler``, ``tap_gen`` and ``tile_ram``) used ``test_mode`` for its gates alone in 4.0 and takes a ``scan_en`` input in its place, and ``khanka_dve`` passes ``scan_en`` to them. ``reset_sync`` keeps ``test_mode`` as its bypass select, and the ``clock_gate`` wrapper is unchanged. Release 4.1 made the same change as a metal-only change of the 4.0 layout (section RTL freeze).

Sizing
------

The block is estimated at about 30,000 cells. ``FOLD_STAGES`` is 2 or 3, set from the cell count of the first full synthesis to come nearest that estimate, as long as placed timing allows. The first synthesis counted 37,484 cells with three stages and 29,373 with two, so it is 2 (run 01 in ``runs/``). The size check at sign-off allows at most 60,000 synthesized cells.

Clocks and resets
-----------------

=========== ========= =========== ================================================================
clock       period    source      domain
=========== ========= =========== ================================================================
``clk``     6.734 ns  ``clk``     everything except the request side of the register port
``cfg_clk`` 20 ns     ``cfg_clk`` the register port's request, acknowledge and read-data registers
=========== ========= =========== ================================================================

The clocks are asynchronous. The request crosses into ``clk`` and the acknowledge into ``cfg_clk`` through two-flop synchronizers. Address, direction and write data are held in ``cfg_clk`` registers without reset from the start of a transfer, and read data in a ``clk`` register, each stable from before the synchronized signal that qualifies it. Each reset is asserted asynchronously and released through a two-flop ``reset_sync`` in its own domain. The minimum lengths and the effect of each reset alone are given in the interface document.

The two resets have independent effects, and neither domain's reset reaches the other domain's registers. A transfer that a reset of either domain interrupts ends in one of the outcomes listed there, never with a write to another address or with other data, because the held registers are neither reset nor loaded while ``cfg_rst_n`` is asserted.

``field_start`` is first sampled on the third rising edge of ``clk`` after ``rst_n`` rises, the first after the core reset ends. Both samples of ``field_start`` reset to 1, so a rise of ``field_start`` at that first sampling edge is no start event, like a level held through the reset: ``START_PENDING`` stays 0, and nothing is recorded. The earliest start event is a 1 on the second sampling edge after a 0 on the first. No port shows the difference, because after ``rst_n`` ``COMMIT`` is 0 and the active window is empty, so even an event would swap in nothing; the testbench checks it on the design's registers.

Modes
-----

======= ============ ==================================== ===================================
mode    SDC          clocks                               case analysis
======= ============ ==================================== ===================================
func    functional   ``clk`` 6.734 ns,  ``cfg_clk`` 20 ns ``test_mode`` 0, ``scan_en`` 0
shift   scan shift   ``clk`` and ``cfg_clk`` at 40 ns     ``test_mode`` 1, ``scan_en`` 1
capture scan capture ``clk`` and ``cfg_clk`` at 40 ns     ``test_mode`` 1, ``scan_en`` 0
======= ============ ==================================== ===================================

Every flip-flop is a scan flip-flop. There are eight chains; no chain mixes ``clk`` and ``cfg_clk``, and none ends on a synchronizer's first stage. ``test_mode`` bypasses the reset synchronizers. Up to release 4.0 it also forces every clock gate open, and from release 4.1 on ``scan_en`` does (section Clock gating and power). A capture cycle pulses one of the two clocks, never both. Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns, with 5% OCV derates on cells and nets.

Timing budgets
--------------

================================= =================================================================================================
path                              budget at the slow corner
================================= =================================================================================================
SRAM read into capture register   6.734 - 0.21 uncertainty - 5.60 clock-to-output with derate - 0.30 scan-flop setup = about 0.6 ns, for wire only, on the two-port macro. The single-port macro's clock-to-output is 0.12 to 0.13 ns shorter (5.13 to 5.26 ns over the first row of its table at the slow corner, against 5.25 to 5.39 ns), which adds that much. ``A_CLK`` and its capture registers stay within 0.2 ns.
tag compare to the stall          16:1 tag select and 12-bit compare from registers, then a buffer tree to the farthest fold-stage clock gate and, through one OR gate, to each ``A_MEN``
fold products                     at most one 16x16 product in a cycle
fill port inputs                  3.9 ns outside, so ``fs_data`` and ``fs_data_valid`` are registered at the pins, and ``fs_data_valid`` has one gate's setup at the beat register's clock gate; ``fs_req_ready`` has about 2.3 ns for one gate into the request register
keyer and field start             2.9 ns outside, so ``field_start`` is registered before use; ``px_ready`` has about 3.3 ns for the FIFO read and the port register's load
================================= =================================================================================================

Port budgets count from the mean clock arrival at the block's registers. Minimum input and output delays are 0. Ports are driven by ``sg13g2_buf_4`` and loaded with 20 fF.

The single-port macro has the address and enable setup and hold tables of the two-port macro, and its minimum pulse width is 0.4 ns. ``A_CLK`` launches the read, captures the read enable and address, which are the stall path, and captures the fill's data and address from the beat registers. Its clock is therefore placed against all three: within 0.2 ns of the capture registers, late enough that ``A_MEN`` and ``A_REN`` hold without a delay cell, and with 0.1 ns of hold margin on ``A_DIN`` and ``A_ADDR``. Hold repair may buffer ``A_DIN`` and the write branch before the OR gate, which come from registers, and pads the read address at the multiplexer's output. No delay cell goes on ``A_MEN`` or on any other net that the read enable reaches.

Floorplan
---------

The outline is sized at 53% starting utilization counting cells and macros:

    core area = (cell area + 4 x 49,488 um2) / 0.53

Its shape is the outline target of the release. For 4.0 and 4.1 it is this specification's 3:2 core, width to height. For 5.0 it is the slot of a second chip, a 2:1 die. Release 5.0 therefore does not have the 3:2 outline, by design, and release 4.1 (commit ``5f9f038``) has it and stays the 3:2 product.

The floorplan keeps the outline of a reference LEF, and then every pin stays at its place, only if that die has the release's die aspect, 2:1 in 5.0, to within one row plus one site (its width differs from the aspect times its height by at most 4.26 um) and the netlist fills its core to within 0.5 points of 53%. Otherwise it derives the outline from the netlist. The die area must stay at or below 1,682,200 um2, and the goal of 4.0 and of 5.0 is at most 1,300,000 um2.

Release 4.0 had the 3.0 LEF as reference and the rule without the aspect condition. The 4.0 netlist would fill the 3.0 outline to 41.09%, so 4.0 derives it again. Its 449,211 um2 of cells, with every flop counted at the size of its scan twin, and 197,954 um2 of SRAM give a core of 1,351.68 x 903.42 um (1,221,135 um2, 53.00%) in whole rows and sites, and with the 11.34 um margin a die of 1,374.36 x 926.10 um (1,272,795 um2). That is 22.1% smaller than the 1,560.12 x 1,047.06 um (1,633,539 um2) of releases 2.0 and 3.0. Releases 1.0 to 1.3 had the outline set at RTL freeze (run 02 in ``runs/``), 1,583.64 x 1,062.18 um (1,682,111 um2). Release 4.1 keeps the 4.0 outline and pins.

The reference of 5.0 is the 4.1 LEF (``views/release_4_1/``). The 5.0 netlist would fill its core to 53.91%, and its die is 1.484:1, so it is refused. The 5.0 die is therefore solved at 2:1 and the core taken from it. With A the core area above and m the 11.34 um margin, the die height H solves (2H - 2m)(H - 2m) = A. The core height is rounded to whole rows (3.78 um), the die height is the core height plus 2m, the core width is twice the die height less 2m in whole sites (0.48 um), and the die is the core with the margin, so its width lies within one site of twice its height. The 460,386 um2 of cells with scan twins and 197,954 um2 of SRAM give a core of 1,587.36 x 782.46 um (3,307 sites by 207 rows, 1,242,046 um2, 53.00%) and a die of 1,610.04 x 805.14 um (1,296,308 um2, 1.9997:1). A core derived at 2:1, as up to 4.1, would give the 5.0 netlist a die of 1,602.36 x 808.92 um (1.9809:1), which does not fit a 2:1 slot.

The pins keep the names, sides, layers and order along each side of the reference release, which are those of 1.3, but their places move with the outline. Each side's pins keep the reference spacing and are centred in a window of that side, which the floorplan finds from the macros and the outline by query. The spacing is scaled down only where the window is shorter than the reference span, which happens on the east edge alone.

====== ====== ==================== ==================== ====================================================================
edge   pins   4.0 and 4.1 (um)     5.0 (um)             placed against
====== ====== ==================== ==================== ====================================================================
north  84     605.76 to 895.76     264.48 to 554.48     300 to 10 um west of the macro column (4.0) or of bank 2 (5.0)
east   34     376.92 to 550.78     565.92 to 655.02     20 um from the banks above and below the middle region (4.0) or channel A (5.0), spacing scaled by 0.883 of the 3.0 pitch (4.0) or 0.512 of the 4.1 pitch (5.0)
south  19     287.36 to 667.36     601.28 to 981.28     400 to 20 um west of ``clk``, which stands at 687.36 um (4.0) or 1,001.28 um (5.0)
west   82     185.22 to 740.88     161.03 to 644.11     0.2 to 0.8 of the die height
====== ====== ==================== ==================== ====================================================================

Each SRAM is 416.64 x 118.78 um (49,488 um2, against 702.83 x 136.97 um for the two-port macro), blocks Metal1 to Metal4, and has all its 189 pins, 186 of them signal pins, on its long south edge. The floorplan script takes pin positions from the LEF. The banks face each other in pairs across a channel, bank 0 (R0) over bank 1 (MX) across channel A and bank 2 (R0) over bank 3 (MX) across channel B, so the MX banks have their pins turned north. Each macro has a 10 um keep-out, and a vertical routing gutter of about 40 um is left to the east core edge.

In 5.0 the two pairs stand side by side by the east edge, flush with the core's north edge. The channels are 130 um high, and a middle region 160 um wide lies between the pairs. Soft placement blockages over both channels leave them to their own slice registers at global placement, and legalization may still use their rows. The banks stand with their lower-left corners at:

=============== ========== ========== ====== ======================== ============================================================
place           x (um)     y (um)     orient pins                     contents
=============== ========== ========== ====== ======================== ============================================================
bank 0          1,141.44   675.02     R0     south, into channel A    even rows, even columns
channel A                                                             bank 0 and 1 capture registers and the even-row horizontal pass
bank 1          1,141.44   427.14     MX     north, into channel A    even rows, odd columns
bank 2          564.48     675.02     R0     south, into channel B    odd rows, even columns
channel B                                                             bank 2 and 3 capture registers and the odd-row horizontal pass
bank 3          564.48     427.14     MX     north, into channel B    odd rows, odd columns
=============== ========== ========== ====== ======================== ============================================================

The free core of 5.0 is a band of about 406 um under the pairs across the full width and a region 543 um wide west of the west pair.

Releases 4.0 and 4.1 have the four macros in one column near the east edge, with its west edge at x = 905.76 um. From north to south banks 0 to 3 stand at y = 795.98, 570.78, 238.14 and 11.34 um, and channel A, the middle region and channel B share the height beside them in the ratio 1:2:1. The middle region holds the cache tags, the compare and the stall driver at its west end beside the column, the vertical pass and the output FIFO, with the keyer pins on the east edge.

Each bank has 30 capture registers, which at 17.28 um each with a free site are wider than the macro's 416.64 um pin edge. They therefore stand in two rows under their ``A_DOUT`` pins, the even bits next to the macro and the odd bits one row beyond. In 5.0 each capture register has its select cell beside it, a free site away, and its held register in the same place two rows further from the macro. The select and the held register are slice cells, because the soft blockage over the channel would otherwise keep them out of it at global placement.

In 4.0 and 4.1 the region west of the column holds the register port along the west edge, the address generator, the fold stages and the tap generator. In 5.0 the fold unit sits in the south-west, and its stages face the west edge of bank 2 at the mid-height of the band under the pairs. Each fold stage's coordinate registers stand in bit-ordered columns, and the stages are ordered in a U so that the last stage's output ends beside the first stage's input. The resampler's component registers stand in bit-ordered columns in the channels. The slice plan ``flow/slice_plan.tcl`` gives every slice register and cell its site. A script places them before global placement and holds them there to the end of the flow. After routing each must lie within two row heights (7.56 um) of its site, across and up. The fill-port pins sit on the north edge just west of the macros, with their registers beside them.

Insertion delay to every flop and SRAM clock pin is at most 2.7 ns at the slow corner, with skew within 0.6 ns. A designed trunk, a held spine from the clock pin to a centre buffer, feeds the tree builder, which balances every sink below it, gated or not, in leaf clusters of at most 8. In 4.0 and 4.1 the clock enters at the centre of the south edge, and the spine runs on Metal4 and Metal5 to a buffer at the core's centre. In 5.0 the clock pin stands on the south edge at x = 1,001.28 um, under the centroid of the clock sinks of the global placement and moved clear of the macros and their keep-outs, and the centre buffer stands over the pin at the centroid's height.

The power grid has Metal1 rails, horizontal Metal5 straps, which also cross the SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps, which carry the block's supply pins. TopMetal2 is left to the chip. Signals route on Metal1 to Metal5. The static IR drop of the block is at most 0.10% on each supply, its share of the 3% per rail that the chip allows, since the drops of the block and of the chip's grid add.

RTL freeze
----------

The RTL of 1.0 was frozen at commit ``a01a0e7``, after the first whole sign-off run on the routed design asked for no change to it. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, given in its commit message and in ``runs/``. The 1.1 and 1.3 changes were folded into ``rtl/`` at commit ``c9834f6``, and the clock gates and read enables of 2.0 follow from the power analysis of release 1.3 (runs 20 and 21). The changes of 3.0, the read enables formed apart from the global enable, the almost-full choice and the horizontal sum's choice, follow from the path classes of the 2.0 RTL at 6.734 ns (run 24) and are meant to keep every register's cycle behaviour. The equivalence run against the 2.0 RTL proves the outputs and the SRAM pins equal with the registers free, not paired one to one. The design review of 3.0 simulated both RTLs side by side through the twelve runs of the bench, in two and in four states, and found no register that differed in a known bit; that simulation is not part of the repository.

The change of 4.0 is the SRAM wrapper alone: ``sram_1p_256x32`` replaces the two-port wrapper, and ``tile_ram`` changes only in the wrapper's module name. It serves the smaller die. The equivalence run of the 4.0 RTL against the 3.0 RTL, with every wrapper replaced by one black box on both sides, shows that nothing outside the wrapper changed. It cannot show what the wrapper does, which rests on simulation (verification document, section Release 4.0).

The change of 4.1 changes where the clock gates take their test enable and nothing else (section Clock gating and power). It lets scan capture observe the gates' enables, which no scan test of 4.0 can (verification document, section Release 4.1). Release 4.1 made it as a metal-only change of the 4.0 layout, from a patch applied to a copy of the 4.0 sources at its commit ``5f9f038``. Release 5.0 carries it in ``rtl/``. Release 5.0 also takes the words of each read on the edge after the read (section Memory), which adds to each bank a held register and a select cell per pixel bit and to the tile memory two clock gates, one per channel, and one register, and it turns every assertion of the RTL off while ``test_mode`` or ``scan_en`` is 1, where every gate is open and no function is owed. Wherever ``A_DOUT`` keeps the last word read across a write, as in the kit's model, the 5.0 RTL gives the pixels of 4.1 on the same cycles, and the bench's runs give the same figures. Where a write changes ``A_DOUT``, 4.1 gives wrong pixels and 5.0 does not (verification document, section Release 5.0).
