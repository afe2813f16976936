Design review
=============

Before design work the plan was reviewed against the requirements alone, by
working concrete cases through it: area and pins against the floorplan,
budgets across the seam and the corners, the clock and power plans and the
design's own hazards. Only faults that a case could show were kept. A second
review of the plan later found five more cases, R2-1 to R2-5. The table gives
each failing case, the fix as ``specification.rst`` now states it, and the
test or run that must show that the fix holds.

Severity is blocking where a requirement could not be met, serious where a
case fails, and minor otherwise. Block bench runs are ``+test=NAME`` runs of
``tb/zblend_tb.sv``. The status gives the outcome in the runs of release 1.0
(bench, sign-off and the project's scripts).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - The response select was ``psel & !penable``, high in the first access
       cycle only. A read of the lower instance during its APB reset, or any
       wait state, fell through to the upper instance's ties, and the bridge
       took ``prdata`` 0.
     - blocking
     - ``sel_q`` is ``psel`` registered on every ``pclk`` edge and is not
       reset. The own ``pready`` is low while the APB side is in reset, so
       the transfer waits.
     - ``tb/zblend_pair_tb.sv`` run ``apb``: an access to each instance during and in
       the first cycle after its ``presetn``, and a wait-state access through
       the chain
     - passes
   * - DR2
     - COMMIT was a toggle. After two loaded commits a core reset left
       request and acknowledge equal, so the core ran defaults while the
       registers read back the committed set. A second COMMIT while pending
       cancelled the first.
     - serious
     - The handshake compares levels, and COMMIT while pending is refused
       with PSLVERR. Either reset alone leaves a reload pending.
     - ``+test=dr2``: each reset alone after an even and an odd number of
       commits, and COMMIT while pending
     - passes
   * - DR3
     - ``presetn`` falling 100 ps before the ``clk`` edge that copies a
       pending set left old, default and metastable bits in the active set.
     - serious
     - The request is withdrawn at once, and the programmed set is cleared
       two ``pclk`` edges later, after any copy under way (three ``clk``
       cycles at most).
     - ``+test=dr3``: ``presetn`` within a few cycles of ``s_fsync`` with a
       commit pending, where only the whole old or whole new set passes
     - passes
   * - DR4
     - A core reset in the middle of tile 100 left every later frame about
       100 tiles out of step across the streams. An early ``tlast`` left the
       same slip.
     - blocking
     - Every stream carries a start-of-frame marker (``ref_tuser`` on the
       window requested with ``win_sof``). After a reset or a mismatch each
       stream drops beats up to its marker. The DMA, the motion source and
       the upstream stage share ``rst_n``.
     - ``+test=dr4``: core reset in mid-tile, and early and late ``tlast``
       on each stream. The next frame is bit-exact.
     - passes
   * - DR5
     - Taps were not checked. Four taps of 127 over white give a vertical sum
       of 519,684, which wrapped in 19 bits and gave black.
     - serious
     - The filters are sized for any 8-bit taps (20 and 23 bits) and clamp
       their result, so every tap set has a bit-exact output.
     - ``+test=dr5``: all 127, all -128 and alternating taps against the
       model
     - passes
   * - DR6
     - The first vector of the next tile was read at about cycle 2,040. A
       field arriving at cycles 2,045 to 2,076 gave pixels 0 to 7 the old
       tile's vector, and one at 2,030 to 2,061 met the read on the single
       port.
     - serious
     - A tile's first vector is read only after its whole field is in the
       macro, and ``pix_in_tready`` for its first pixel waits for that read.
     - ``+test=dr6``: motion beats delayed across a tile boundary in both
       windows. ``+test=stalls``
     - passes
   * - DR7
     - The north and south budgets did not add up at the seam. Frame sync
       needed 320 + 242 + 562 = 1,124 ps against 882 ps, the scan chains
       13 ns in a 10 ns period, and the APB request and response 14.68 ns and
       9.68 ns where the bridge allows 5 ns.
     - serious
     - ``s_fsync`` is registered at its pin and drives ``n_fsync``. The
       constraints tighten the seam ports as derived in "Port budgets"
       (562 ps and 6.473 ns, APB request at 6 ns and 3 ns, own response 4 ns,
       chain 1 ns).
     - ``scripts/flat_timing.tcl``: flat timing of ``zblend_pair`` across the
       seam in both modes at SS and FF, and the pair's sign-off timing
     - flat timing passes (func setup +29.0 ps at SS, hold +12.6 ps at FF).
       The pair's sign-off timing is open (``signoff/pending``)
   * - DR8
     - The Liberty views counted the clock port's driving cell (about 25 ps)
       into every arc, and with several corners loaded every view took the
       slow clock-to-output, so the 10 ps agreement failed.
     - blocking
     - Each view is written from a copy of its mode's constraints without
       the driving cell on the clock ports, one corner per session.
     - the Liberty agreement script at SS, TT and FF
     - passes (0 of 862 figures over 10 ps)
   * - DR9
     - The throughput figure counted the frame-start gap. Two 16-tile frames
       with 500 cycles of DMA latency read about 2,112 cycles a tile while
       8K60 is met.
     - minor
     - ``tile_cycles`` is measured within a frame with windows and fields on
       time, and ``frame_gap_cycles`` is held to 118,831 cycles.
     - ``+test=workload``: ``tile_cycles`` 2,048, ``frame_gap_cycles`` 523
     - passes
   * - DR10
     - The feedthroughs were planned on M5 and M6, but M6 is horizontal in
       ASAP7.
     - minor
     - The feedthroughs and the north and south pins are on M5.
     - the floorplan target check in CI (pin layers and sides)
     - passes
   * - ring
     - A port of ``zblend_pair`` that meets a block pin directly has no
       buffer, and sign-off requires one at every port that switches.
     - blocking
     - The pair has a ring of about 5 um around the two instances for the
       parent's port buffers and ties.
     - sign-off of ``zblend_pair`` (electrical)
     - passes
   * - R2-1
     - Tile 0's motion field ends one beat early while the windows are in
       flight. Motion has already passed frame N's marker and drops to N+1,
       while pixels and reference stop at N. Frame N's pixels then meet
       N+1's motion, and the markers keep that offset for good.
     - blocking
     - A stream that had begun the ended frame drops to its next marker. One
       that had not drops that frame's marker and the rest of the frame. A
       beat with an unexpected marker is kept. All three restart together.
     - ``+test=recovery`` and ``+test=sof``: short fields and windows with
       one stream past the marker, and 3, 4 and 7 frames ended in a row
       before motion begins, each followed by a bit-exact frame. A window's
       first beat held from an ended frame enters the next frame bit-exact.
     - passes
   * - R2-2
     - The plan did not say whether a bypass frame takes a motion field. A
       source that sends none hangs the first pixel, and a block that skips
       fields in bypass leaves motion one frame late.
     - serious
     - The motion source sends a full field for every tile of every frame,
       bypass frames too, and the block takes it at the normal rate.
     - ``+test=bypass``
     - passes
   * - R2-3
     - After power-up the reset's reload waited for ``s_fsync``, and every
       write to the set and to COMMIT was refused until then. The first
       frame ran on defaults whatever software had meant to load.
     - serious
     - A reload caused by a reset has ``imm`` = 1 and is served as soon as
       the core is between frames. Software can program and COMMIT before
       the first frame, and the first ``s_fsync`` loads that COMMIT.
     - every run: program and COMMIT after power-up, before the first
       ``s_fsync``, and the first frame checked against that set
     - passes
   * - R2-4
     - With an identity warp, tile 0's window starts at (-8, -8). The plan
       did not say that ``win_x`` is signed or what the DMA returns outside
       the frame, so the DMA and the model could disagree at the borders, and
       the error would be fed back.
     - serious
     - ``win_x`` and ``win_y`` are 14-bit two's complement. The DMA always
       returns 480 beats, with the nearest frame-edge sample at every
       position outside the frame.
     - ``+test=edges``: windows past every frame edge against the model
     - passes
   * - R2-5
     - A COMMIT completing within the synchronizer delay after a core reset
       raised the acknowledge still saw both levels equal. It set the
       request, nothing was left pending, and the core stayed on defaults
       while STATUS showed the commit loaded.
     - serious
     - The core reset's reload is the level ``need``, which only a load
       clears, so a COMMIT cannot cancel it.
     - ``+test=commit_reset``: COMMIT at several ``pclk`` phases just after
       ``rst_n`` ends
     - passes

Clock gating review
-------------------

Release 1.1 adds clock gates, which change the clock structure, so the
gating plan (the specification's "Clock gating") got the same review against
the requirements alone. Its nine cases are below. The status gives the
outcome on release 1.1, and on 1.2 where it changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The plan named the stream takes as coming from the ports. A pixel
       that waits in the holding register after a core reset enters with
       ``pix_in_tready`` low, so a gate opened by the port handshake alone
       stays closed, and pixel 0 of the frame is lost. Held motion and fill
       beats would be lost the same way.
     - blocking
     - Every take is the stream's accept, from the port or from its holding
       register, as ``pix_take``, ``mv_take`` and ``ref_take`` already are
       in the RTL. The table says so.
     - ``+test=sof``: a window's first beat held through a core reset and
       an ended frame enters the next frame bit-exact. ``+test=recovery``:
       frames ended with one stream past its marker. ``+test=dr4``, case
       ``g1_held_pixel_marker``: a pixel marker held when the core reset
       comes, then the marker of the frame sent after the reset, held until
       that frame opens and checked bit-exact as its pixel 0
     - passes
   * - G2
     - The macros' clock pins hung on the branch of their address
       registers, which is now gated by their accesses. A fill word would
       reach a macro on an edge that its gate does not pass.
     - serious
     - The macros hang on the free-running tree. The tree script stops its
       leaf search at the gates, and the clock report fails on a macro pin
       behind a gate.
     - ``make clock_report``; every bench run fills and reads the buffers
     - passes
   * - G3
     - Read as written, stage n+1 of the coordinate generator was enabled by
       ``pix_take``, which at edge n+1 belongs to the next pixel, so a stall
       after a pixel would keep the previous pixel's position.
     - serious
     - Stage n loads on ``pix_take`` and every later stage on the valid bit
       of the stage before (``valid_0``, ``valid_1``).
     - ``+test=stalls``: gaps on every stream at every phase
     - passes
   * - G4
     - The read data gate opened on ``~presetn`` or a decode. If ``presetn``
       were the raw pin while the register reset from the synchronized one,
       a read waiting through the reset would take 0.
     - serious
     - No enable reads a raw reset pin. ``apb_regs`` gets the synchronized
       reset as ``presetn``, and each enable uses the same reset as its
       registers.
     - ``+test=dr2``: accesses during and just after ``presetn``; the
       enables are written from the registers' own conditions
     - passes
   * - G5
     - A ``presetn`` pulse shorter than a ``pclk`` period, with the ERROR
       gate on the raw pin, would leave ERROR set after the reset, and a
       release near a clock edge could clip the gated clock.
     - serious
     - As G4: the ERROR, STATUS and read data gates use the synchronized
       APB reset.
     - ``+test=dr3``, and the sign-off crossing check in both modes
     - passes
   * - G6
     - The gates are open in capture (``s_test_mode`` 1, ``s_scan_en`` 0),
       so a stuck-at fault on an enable cannot be seen by scan patterns.
     - serious
     - Release 1.2: every gate's test pin is ``s_scan_en`` alone, so the
       gates are open in shift and follow their enables in capture. The
       scan step of the layout flow keeps that wiring.
     - ``make scan_capture``: the chains are loaded, one capture edge is
       given, and a copy of the netlist with one gate's enable tied to 1
       must fail
     - closed in 1.2
   * - G7
     - One ``ICGx1`` driving a 1,024-flop group directly would exceed the
       slew limit, and a second buffer level would bring the insertion delay
       near 350 ps.
     - minor
     - Each gate drives the root of its own subtree, and the tree builder
       buffers below it. The insertion delay is measured at every corner.
     - ``make clock_report`` at SS, TT and FF in both modes
     - passes
   * - G8
     - "An open gate changes nothing but power" was not true of stages that
       have no load condition. With the gates open in test mode,
       ``pix_out_data`` changed between pixels, and the interface did not
       say what it shows then.
     - minor
     - The specification qualifies the statement, and the interface says
       that ``pix_out_data`` is meaningful only with ``pix_out_valid``. It
       holds between pixels in ``func`` and, from release 1.2, in capture.
       In shift it passes scan data.
     - every run of the block and pair benches: the agent checks each cycle
       outside reset with ``pix_out_valid`` low. Until the first pixel after
       a reset only ``pix_out_user`` and ``pix_out_last`` are checked.
     - passes
   * - G9
     - Four enables came from ports that the table did not name (``decode``,
       ``win_taken``, the fill and motion takes), so their gating checks had
       no stated budget.
     - minor
     - The table names every port behind an enable, and the gating checks
       are part of the sign-off slack in both modes.
     - sign-off ``slack`` (gating) in ``func`` and ``shift`` at SS and FF
     - passes

One point was noted without a failing case. The ``clk`` insertion delay was
expected near 300 ps at SS against the limit of 350 ps. The clock tree
measures 231.2 ps at SS in release 1.0 and 267.4 ps in release 1.1, whose
clock gates add a stage (``make clock_report``).

Capture and spare-cell review
-----------------------------

Release 1.2 changes the clock gates' test pin to ``s_scan_en`` alone and
adds spare cells and decap fill, so the changed plan (the specification's
"Clock gating", "Modes and test", "Spare cells" and "Fill and decap") got
the same review against the requirements alone. Its fifteen cases are
below, with their outcome on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The plan said that a stuck-at fault on an enable changes what the
       registers behind its gate capture. Behind the tile-count gate, with
       ``set_loaded`` 0 and the enable stuck at 1, the register's own hold
       captures its value again, so the scan outputs are the same. This
       holds for every group that keeps its load condition.
     - serious
     - The plan says that an enable stuck at 0 is seen wherever a pattern
       loads the group, and one stuck at 1 only behind the stage gates
       without a load condition of their own. The others change power
       only.
     - ``make scan_capture_faults``: each enable stuck at 0 and at 1, with
       the faults that the patterns see and miss
     - passes
   * - S2
     - With one edge of each clock given together, a ``clk`` register fed
       from ``pclk`` registers (the shadow copy after a warp write) takes
       a value that depends on the two trees, and no mode times it.
     - serious
     - The tester gives the ``clk`` edge and then the ``pclk`` edge, a
       shift period apart. The plan and the integration notes say so.
     - ``make scan_capture`` pulses ``clk``, then ``pclk`` 8 ns later
     - passes
   * - S3
     - The macros are not scanned, and their read data at the capture edge
       is set by no load, so the registers that take it capture an unknown
       word, and the select and filter logic behind the macros is not
       tested by scan.
     - serious
     - None in 1.2: a test-mode bypass changes the SRAM wrappers and
       their paths, which that release left as they were. Release 1.5
       adds the bypass in each wrapper, selected by ``s_test_mode`` and
       the test register ``macro_test_q`` (R5.1 to R5.5).
     - ``make scan_capture`` with the test register at 1, no unknown bit
       in the unload and none left out; the bypass faults of
       ``make scan_capture_faults``
     - fixed in 1.5
   * - S4
     - The plan called ``s_scan_en`` a constant that changes only with the
       mode, but it falls before each capture edge and rises after it, and
       its path to 58 test pins and 7,288 scan flops is not timed.
     - minor
     - The plan says that the tester changes it with the clocks stopped,
       a shift period before the next edge, and the gating report times
       it in ``shift`` with its case taken off.
     - ``make worst_paths`` (the gating report at SS and FF)
     - passes
   * - S5
     - "No enable reads a raw reset pin" does not hold in test mode, where
       the synchronizers are bypassed, and with both resets held high in
       capture the reset terms are not tested.
     - minor
     - The plan says so, and lists it as a limit of scan.
     - document change
     - passes
   * - S6
     - At the north-west corner of the west band only two groups lie
       within 50 um, so a patch there finds four flops, and the east
       groups' flops were on ``pclk`` only.
     - serious
     - Every group has three ``clk`` flops, and groups among ``pclk``
       registers two more on ``pclk``. The placement stage reports how far
       the second and fourth groups and the twelfth ``clk`` spare flop lie
       from the worst-placed row point.
     - placement stage report
     - passes
   * - S7
     - A patch on a gated register needs a clock gate and clock wiring,
       which the plan said a patch never needs.
     - serious
     - The plan says how a patch register holds (in logic, on the
       free-running tree) and that a spare clock gate is a clock-net
       change that needs ``make clock_report`` and the whole sign-off.
     - the register drill (``eco/drill_register_patch.tcl``): a spare
       flop and inverter on one net, frozen check passes; no run patches a
       spare clock gate
     - passes
   * - S8
     - If the 3 um gap between the bank pairs had rows, a point there would
       lie more than 30 um from every group and stop the placement stage,
       and the fill would put decap cells in rows without taps.
     - serious
     - None needed: the tap step cuts the rows around the macros and
       their halos, so the gap has none. The 9 um rows beside the motion
       macros have a tap at both ends, and the plan's statement that they
       had none and held no cells was wrong (they hold cells since 1.0).
       The floorplan stage now stops on a row without a tap.
     - placement stage reach check; floorplan stage tap check; sign-off
       ``placement``
     - passes
   * - S9
     - The group count of about 34 assumed bands 28 um wide with a
       Manhattan reach. The metric was not named.
     - minor
     - The reach is Euclidean, and the stage reports the count and share.
     - placement stage report
     - passes
   * - S10
     - A group with a clock gate has 51 tied inputs, more than three tie
       cells of 16 loads take.
     - minor
     - The stage uses as many tie cells as the inputs need (four).
     - placement stage
     - passes
   * - S11
     - ``SDFHx1`` has only ``QN``, so a spare flop with ``D`` tied low
       shows 1, not 0.
     - minor
     - The plan says that it stores 0 and shows 1, and a patch register
       takes its data through an inverter.
     - document change
     - passes
   * - S12
     - The spare flops' clock rule gave no answer for a group with no
       register within 15 um, and did not name the net.
     - minor
     - Such a group takes ``clk``. The flops sit on the clock port's net
       when the tree is built.
     - ``make clock_report`` counts the spare flops among the sinks
     - passes
   * - S13
     - The spares count as placed cells against "about 48,000" and the
       SLVT share.
     - minor
     - The stage reports give the placed cells with and without spares,
       and fill and decap are counted apart.
     - stage reports
     - passes
   * - S14
     - The chain lengths did not match the gate table, and the streams'
       holding registers (176 bits) were in neither list.
     - minor
     - The holding registers are listed as ungated, and the chain figures
       are those of release 1.2.
     - ``make scan_shift``
     - passes
   * - S15
     - A gap between cells of two flavours has no single matching filler.
     - minor
     - The placer takes the flavours beside each gap, and sign-off DRC
       judges the implant edges.
     - sign-off ``drc``
     - passes

Bench cases at the operating point
----------------------------------

Release 1.3 runs the bench at full frame size and adds the cases that the
locked bench left open. Faults that the new cases show are fixed on the
release 1.2 base by a metal-only ECO from spare cells (``make metal_eco``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - A core reset drops ``pix_out_valid`` at once, but the output
       register still takes the pixel in stage 15 at the first edge of the
       reset, and ``pix_out_user`` and ``pix_out_last`` take its marks. The
       interface states that between pixels the data keeps the last
       pixel's value and both marks are 0. With the bench holding the
       output to that through the reset, ``commit_reset``, ``dr2`` and
       ``dr4`` fail on the base, for example ``in reset:
       pix_out_data=0x00303 user=0 last=0, expected data 0x00122``.
     - minor
     - The output gate's enable and both marks' data take the
       synchronized reset as well (``eco/output_reset.patch``). On the
       routed base the gate's enable moves onto the existing AND of
       ``valid[15]`` and the reset, and two spare AO22 cells AND the marks
       with the reset (``eco/output_reset.tcl``). Release 1.4 has the
       change in its RTL.
     - ``make eco_fault`` at release 1.3. From release 1.4 every block and
       pair run takes ``+hold_in_reset``.
     - fixed by ECO in 1.3, in the RTL from 1.4

Registers held by their gates
-----------------------------

Release 1.4 drops the hold mux of every register behind a clock gate that
loads whenever its gate is open, so that the gate alone holds it. Before the
RTL was written, the change was reviewed against the requirements, the plan
and the specification's sections on clock gating, scan and resets, with the
release 1.3 RTL read for concrete cases. Nothing was simulated in that
review. Its cases are below, with the outcome on release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - The window gate of ``coord_gen`` clocks the centre, centre row,
       column, corner and both window slots, and each loads on less than
       the gate's enable. Without their muxes the centre takes an extra
       step at every WINDOW edge, so the request for tile 1 carries the
       wrong corner, and slot 0 is overwritten before tile 0's first pixel.
     - serious
     - Gates of their own for the centre row, the corner and each slot
       (``u_centre_row_gate``, ``u_corner_gate``, ``g_slot[s].u_slot_gate``),
       the window gate narrowed to the centre's loads, and the column's mux
       kept.
     - every blend frame of the block bench, ``make hold_dead``
     - fixed
   * - H2
     - The motion vector loads only at a run start but shares the read gate
       with the first reads. A field that completes in the middle of a run
       loads the next run's vector for the rest of that run.
     - serious
     - The vector on a gate of its own (``u_vector_gate``). The read
       addresses keep their muxes.
     - ``+test=workload``, ``dr6``, ``make hold_dead``
     - fixed
   * - H3
     - One gate clocks the nine interpolated terms of the active set, and an
       interpolator write loads only the term that it addresses. Without
       the index muxes every write lands in every term.
     - serious
     - One gate per term (``g_term[k].u_term_gate``).
     - every bench frame with A and B apart and 0 < T < 256
     - fixed
   * - H4
     - Four gates clock the 57 words of the programmed set, and each word
       loads only on a write to its own address. Without the per-word muxes
       one write fills a whole group.
     - serious
     - One gate per word of the warps, gains, weights and coefficient table.
       CTRL's bypass bit moves to the free clock with its mux.
     - ``check_set_readback`` in ``dr2`` and the pair's ``apb``
     - fixed
   * - H5
     - With ``s_scan_en`` at 1 every ``pclk`` register loads every edge, so
       the programmed set holds no written value afterwards, and a core
       reset alone then copies that set into the active set. A promise that
       the next frame is bit-exact after a core reset alone cannot hold.
     - serious
     - The pair's ``open_gates`` case leaves shift under both resets,
       programs the set again, then resets the core alone and requires the
       next frame bit-exact. The integration notes tell the parent to leave
       shift under both resets and program the set again.
     - the pair's ``open_gates`` case
     - fixed
   * - H6
     - ``cr_hold``, ``t_q`` and ``index_q`` load on less than their gates
       and are read only where their extra loads change nothing, so an
       assertion that their branch is dead fails on them, and an
       equivalence check that matches registers finds a difference.
     - serious
     - ``t_q`` gets a gate of its own (``u_factor_gate``). ``index_q``
       keeps its mux. ``cr_hold`` loads with stage 11 for every pixel, with
       the reasoning in the specification, which names the odd-row mask at
       the output. ``cr_hold`` is left out of the list of stripped
       registers and of the dead-branch assertions.
     - every blend frame; pair mutant 10 (the old condition held at 1)
       survived every bench
     - fixed
   * - H7
     - A register's load condition must include the nested branches of its
       block (``pix_row``, ``pix_tile_x`` and ``pix_tile_y``, ``pix_buf``,
       ``mv_field``, ``ref_buf``). An assertion taken from the block's outer
       condition says nothing about them.
     - serious
     - Each register's condition is the one under which its own assignment
       runs. The tile and field counts get gates of their own
       (``u_tile_column_gate``, ``u_tile_row_gate``, ``u_field_gate``), and
       ``pix_row`` and ``ref_buf`` keep their muxes.
     - ``make hold_dead``, one checker a register
     - fixed
   * - H8
     - The fill's write word loads only with the high half of a beat, but
       its gate also opens on a reset and a clear. Without the mux the
       macros' write-data pins change on the next read.
     - serious
     - The write word on a gate of ``take && high_half``, and the block
       position on a gate of its own (``u_block_gate``).
     - the equivalence run of ``make hold_equiv``
     - fixed
   * - H9
     - ``imm_q`` is reset from the programmed set's reset, unlike its gate's
       reset term, and without its mux it changes while ``req`` is high.
     - minor
     - ``imm_q`` keeps its mux.
     - ``dr2``, ``commit_reset``
     - fixed
   * - H10
     - In capture the ports are held still, so a gate that only a port can
       open (a slot, a word of the set) never opens, and its enable stuck at
       0 is unseen.
     - minor
     - Listed with the faults that ``make scan_capture_faults`` leaves
       unseen.
     - ``make scan_capture_faults``
     - listed
   * - H11
     - ``make gate_open`` counts 58 printed checks, not the RTL's gates, so
       the gates added in 1.4 could go unchecked while the count passes.
     - minor
     - The expected count is taken from the RTL, and a gate without a check
       fails the script.
     - ``make gate_open``
     - fixed
   * - H12
     - The spare drills name generated nets of the 1.3 netlist.
     - minor
     - Both drills name a net and load of the 1.4 base beside spare group
       13, and the patch refuses a name that is missing.
     - ``make eco_drill``
     - fixed
   * - H13
     - A core reset asserted within the output gate's setup time before an
       edge can clip the gated clock and change the held output data.
     - minor
     - The interface states that the held data is then undefined.
     - not shown by a run at register level
     - listed
   * - H14
     - The programmed set reaches the active set through a qualified
       crossing whose qualifier becomes a clock gate with a reset term.
     - minor
     - None needed: the sign-off ``crossings`` check passes on the 1.4 RTL.
     - sign-off ``crossings``
     - passes

Two points of release 1.3's behaviour were noted in the same review, outside
the change, and are left open. ``go`` in ``shadow_regs`` does not wait for
``need_q``, so an ``s_fsync`` within about 25 to 40 ns after a short core
reset starts a frame on the default set before the reload (N1). In test
mode a core reset of one edge leaves the tile count from before the reset
(N2). Neither is covered by a bench run, because both benches wait for
PENDING to clear before a frame sync, and the bench is locked for this
release. The pair test of ``make mutant_tests`` sends a frame sync about
5 ns after a core reset of three cycles and sees both instances start on the
default set. It accepts either set, so N1 stays open in release 1.4.
Release 1.5 closes both (R5.2 and R5.4 below).

Macro bypass and frame start
----------------------------

Release 1.5 adds a test bypass to each macro wrapper (S3) and makes the
frame start wait for the reload after a core reset (N1, and with it N2).
Before the RTL was written, the change plan was reviewed against the
requirements, the plan, the specification, the interface and this table,
with the RTL of the buffers, the crossbar, the shadow registers and the
frame control, both constraint sets and the records of scan capture and of
release 1.4. Each case was checked against the RTL and the bench, and the
plan was fixed before work began. The cases are below, with the outcome on
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R5.1
     - The benches run checked blend frames in test mode with ``s_scan_en``
       at 0 (the block's ``dr2`` and reset-at-clock-edge cases, the pair's
       ``test_mode`` run). A bypass selected by ``s_test_mode`` alone
       returns the test word on every read in those frames, so every
       blended pixel is wrong, and an equivalence run with ``s_test_mode``
       at 0 cannot see it.
     - serious
     - The select is ``s_test_mode`` and the test register
       ``macro_test_q``, which the core reset clears and which otherwise
       holds. Capture patterns load it with 1, and test-mode frames follow a
       core reset.
     - the 1.4 benches, unchanged, passing on the bypass commit
       (``22a578f``); the block case of ``make bench_cases`` that loads the
       register, resets the core and checks a test-mode frame; ``make
       scan_capture`` with the register at 1 and a capture under core reset
       that must clear it
     - fixed
   * - R5.2
     - Both resets asserted, ``rst_n`` released and ``presetn`` held low
       across two frame syncs. With ``go`` held by ``need_q`` alone, the
       first sync waits, and the second finds it waiting and sets
       ``held_q``. After ``presetn`` rises the first frame starts and the
       second follows at once, and from then on every sync sets
       ``ERROR.FSYNC`` and every frame runs back to back until the next
       core reset.
     - serious
     - While ``need_q`` holds ``go``, a later frame sync replaces the
       waiting one and sets neither ``ERROR.FSYNC`` nor ``held_q``.
     - the block case of a core reset with ``presetn`` held low across two
       frame syncs, then frames with ERROR reading 0
     - fixed
   * - R5.3
     - The bypass was counted at about 2,100 two-input cells. Each of the
       1,976 read bits needs a select against the macro's output and a term
       that makes the ten words differ, or faults on the A/B select and the
       first crossbar stage stay unseen behind equal words.
     - minor
     - The plan counts about 4,000 cells, and the cell density in the macro
       channels is read at global route.
     - the release record's cell counts and ``make channel_density``
     - fixed
   * - R5.4
     - Once ``go`` waits for the reload, the tile count is loaded one edge
       after the load, before any frame can start, so an N2 case cannot
       fail on the 1.4 RTL with the N1 fix, and a change of its own to the
       tile count shows nothing.
     - minor
     - N2 is closed by the N1 fix, with no change to the tile count, and a
       bench case covers it.
     - the block case of a one-edge core reset in test mode, then a frame
       of another tile count
     - fixed
   * - R5.5
     - The logic in front of the motion macros (the address mux and the
       enable and write terms) lies between the registers and the macro
       pins and is observed by no flop, unlike the reference buffer, whose
       macro pins come straight from scan flops.
     - minor
     - The motion macros' test word is built from the wrapper's own
       address, enable, write and data inputs, so scan observes that logic
       through it.
     - the motion macro's address bit planted stuck at 0 and at 1 by
       ``make scan_capture_faults``, each seen
     - fixed

Once the RTL was written, it went to one more reviewer who had no part in
it, with the specification's sections on scan, resets and the reference
buffer. The reviewer worked concrete cases: shift to capture to ``func``, a
core reset with the test register at 1, each reset alone around a frame
sync, and ``presetn`` held low. Three of them were run on both the 1.4 and
the 1.5 RTL in a small pair harness that drives the ports and the APB bus
and reads each instance's frame start and active set, without pixel
streams. Their cases are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R5.6
     - ``s_fsync`` held high across a core reset of three cycles. The edge
       register in ``shadow_regs`` is reset to 0, so the first edge after
       the release sees a rising edge that did not happen, and a frame
       starts after the reload. The upstream stage shares the core reset
       and sends its frame after the next real frame sync, which finds this
       frame running, sets ERROR.FSYNC and is held, and from then on frames
       run back to back. Seen in a run on both 1.4 and 1.5.
     - serious
     - The edge register resets to 1, so a level still high when the reset
       ends is not a frame sync. The specification says so.
     - the case ``r56`` of both benches, which holds ``s_fsync`` high
       across a core reset of three cycles (and of one edge in test mode,
       in the block) and checks that only the next rising edge starts a
       frame; ``make bench_cases`` shows it failing on the RTL of the
       commit before ``7bb2b48``
     - fixed
   * - R5.7
     - APB reset alone with a programmed set active. A frame sync while
       ``presetn`` is low, or up to 29 ``clk`` cycles after it rises,
       starts both instances on the old set while FRAME reads the defaults,
       and one 30 cycles after the rise starts ``u_lo`` on the old set and
       ``u_hi`` on the defaults. Seen in a run, the same on 1.4 and 1.5,
       against the promise that after either reset alone the core runs the
       set that the registers read back.
     - serious
     - In 1.5, whose ``func`` may change only at the frame start after a
       core reset, the specification and the interface give the case, and
       the parent asserts ``rst_n`` with every ``presetn`` or sends no frame
       sync until PENDING reads 0. A later release can carry a level that
       a reset reload is owed into the ``clk`` domain and hold ``go`` on it.
     - the specification's COMMIT handshake and the interface's "Requests
       that meet"
     - open
   * - R5.8
     - After a core reset the frame waits for the APB side without a bound:
       while ``presetn`` is low, plus about 50 cycles after it rises (seen
       in a run), with the upstream stage stalled. If ``presetn`` rises more
       than about 117,700 cycles after the last frame sync, the frame is
       still running at the next one, which sets ERROR.FSYNC, and frames run
       back to back until the delay is made up. R5.2's outcome holds only if
       ``presetn`` rises within that time.
     - serious
     - No RTL change. The interface gives the wait and the overrun, and the
       integration notes tell the parent to release ``presetn`` no later than
       ``rst_n`` and to keep ``pclk`` running.
     - the interface's "Requests that meet"; the R5.2 bench case releases
       ``presetn`` within that time
     - listed
   * - R5.9
     - Every capture pattern loads the test register with 1, so a stuck-at-1
       on ``macro_test`` or on one wrapper's select gives the good unload,
       while in ``func`` that macro's reads return the test word.
     - minor
     - The specification lists it among the faults that scan leaves
       unseen. A test-mode frame after a core reset sees it.
     - the specification's scan limits
     - listed
   * - R5.10
     - An APB reset alone leaves the test register at 1, and a core reset
       while ``s_scan_en`` is 1 does not clear it, because the scan flop
       takes its scan input. The specification did not say what clears it.
     - minor
     - The specification states that only a core reset with ``s_scan_en``
       at 0 clears it, given before any test-mode frame and before
       ``s_test_mode`` falls.
     - the block case of ``make bench_cases`` that loads the register and
       resets the core, and the capture under core reset in ``make
       scan_capture``
     - fixed

The same review noted, without a failing case, that the keys of buffers A
and B differ in 115 to 135 of the 240 bits read and those of the two motion
macros in 18 of 28, that after a core reset both instances of the pair now
start their frames on the same edge instead of one cycle apart, and that a
bench case for N1 must start with PENDING at 0 or it passes on 1.4 too.

One point was noted without a failing case. The ASAP7 scan flop's data-pin
checks are partly conditioned on the scan enable, so ``shift`` might not
time the bypass paths into the capture registers. The block therefore has a
third sign-off mode, ``capture``.

The 1.25 GHz speed grade
------------------------

Release 1.6 signs off the release 1.5 block at a ``clk`` period of 800 ps
(1.25 GHz) on the locked 1.5 benches, as a faster grade of the same part.
Before work began, the change plan was reviewed against both levels' limits
at the grade, the ``func`` constraints of the block and the pair, the
README, the integration notes, the block bench's clock set-up and its
time-dependent checks, the release 1.5 record, the specification's
"Threshold voltages", the clock tree, route and swap scripts, the pending
list, the design descriptions and the bench scripts. The RTL and the power
grid script were not read for it. Each case was checked against the files
that it names, and the plan was fixed before the job began. The status gives
the state after the release 1.6 run on ``a6c69ee``
(``runs/2026-12-24-m-release-16.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R6.1
     - Four figures in the constraints derive from the 909 ps period: the
       ``func`` output delay of ``n_fsync`` and ``n_scan_out[5:0]``
       (909 - 320 - 27 = 562 ps), the block's ``rst_n`` bound
       (909 - 130 = 779 ps), the pair's ``rst_n`` bound (909 ps) and the
       bounds on the ``clk`` and ``pclk`` crossings (909 ps). Kept as they
       are at 800 ps, a north output leaves its register within
       800 - 27 - 562 = 211 ps instead of the 320 ps that the neighbour
       assumes, and the parent's room on the reset falls from 130 ps to
       21 ps, below what the integration notes promise.
     - serious
     - The four figures are derived again at 800 ps (453, 670, 800 and
       800 ps) in ``zblend_func.sdc``, ``zblend_pair_func.sdc`` and
       ``zblend_pair_func_flat.sdc``, each with its arithmetic and its value
       at 909 ps. The integration notes' port table and reset paragraph
       follow.
     - sign-off ``slack`` of both levels at 800 ps, ``make flat_timing``
     - closed: changed in ``b35c9d7``, signed off in both levels' ``slack``
       and flat timing at 800 ps
   * - R6.2
     - The plan let the 1.1 GHz product take the 1.6 hand-off set as it is.
       That set holds each mode's constraints, which at 800 ps carry 453
       and 670 ps, and the extra 109 ps of setup slack at 909 ps holds only
       for ``clk`` paths in ``func``, not for ``pclk``, ``shift`` or
       ``capture``.
     - minor
     - The GDS, LEF, Liberty views, netlist and SPEF carry over to a
       1.1 GHz parent unchanged. The constraints in the hand-off set are the
       grade's, and the integration notes give every figure that derives
       from the period at 800 ps and at 909 ps.
     - the integration notes' clock, port budget and reset figures
     - fixed
   * - R6.3
     - The plan said that the clock tree stays LVT, but 86 of the clock
       network's 671 cells are SLVT in release 1.5.
     - minor
     - The tree keeps 1.5's cell mix, or the release record shows what a
       change does to insertion delay, skew and leakage.
     - ``make clock_report slvt_share``
     - closed: the DC clock gates are left out (``7907503``); the clock
       network has 749 cells, 91 SLVT, insertion delay 314.7 ps and skew
       48.6 ps at SS, leakage 0.065 mW at SS
   * - R6.4
     - Both benches default to 909 ps, the design descriptions gave
       sign-off a first clock of 0.909 ns, and the frame and gate-open
       scripts passed ``+period_ns=0.909`` themselves. A grade run that
       changed nothing else would never simulate the 12.5 to 1 ratio of
       ``pclk`` to ``clk``. The benches' limits in cycles are the 1.1 GHz
       figures.
     - minor
     - ``design.json``, ``designs/zblend.json``, ``scripts/bench_frames.sh``,
       ``scripts/gate_open.sh`` and ``tests/reset_xcheck.sv`` move to
       0.800 ns. ``make hold_dead``, which replays release 1.4, keeps
       0.909 ns. The limits in cycles stay, since they are stricter at
       1.25 GHz.
     - every run list of both benches at 0.800 ns, the pair's included, as
       a make target
     - closed: every run list passes at 0.800 ns (``make bench_grade``)
   * - R6.5
     - The starting figures of the plan left out the pair. Its flat timing
       falls from +32.1 ps to about -76.9 ps at 800 ps, and its ``tool:``
       slack row from -237.9 ps to about -346.9 ps.
     - minor
     - The starting figures list both, and the release record shows the
       pair's flat timing passing at 800 ps.
     - ``make flat_timing``
     - open
   * - R6.6
     - The pair's flat timing reads the paths between a block's ports and
       its first or last registers about 58 ps tighter than the block's own
       budgets (specification, "Threshold voltages"), and the flow repairs
       setup to +40 ps. Those paths stand at +34.2 ps (inputs) and
       +79.2 ps (outputs) at 909 ps, so at 800 ps the inputs start near
       -74.8 ps, and a block closed to +40 ps on its own constraints leaves
       the pair near -18 ps. Flat timing then fails, and with it the stand-in
       for the pair's ``tool:`` row and the timing of the seam.
     - serious
     - The block's ``func`` port constraints carry the difference, since
       budgets tighter than the limits are allowed, or its cause is found
       and removed. Flat timing runs from the first placed layout.
     - ``make flat_timing`` on every placed layout of the release and in
       the release run
     - open
   * - R6.7
     - The plan counted 1.5's +31.4 ps of setup slack as headroom and set
       the target at zero. The specification and the flow keep +30 ps of
       setup at SS for crosstalk, which sign-off does not analyse (repair
       to +40 ps, swap bound +32 ps). Against +30 ps the worst path at
       800 ps is about 108 ps short and the gating checks about 41 ps, and
       a release at +10 ps would give away the margin that every earlier
       release kept.
     - serious
     - The target is +30 ps of ``func`` setup at SS, gating checks
       included. A miss after three different, well-founded attempts is
       listed in ``signoff/pending`` with its best figure and what limits
       it.
     - the release run's setup figure and ``make worst_paths``
     - closed: +30.8 ps at SS, gating +60.5 ps

The same review noted five points without a failing case. The register set
in ``w1c_meets_event`` and the frame syncs of the N1 cases of ``make
bench_cases``, written at 909 ps, may fall on other edges at a 12.5 to 1
ratio of ``pclk`` to ``clk``, which would lose coverage rather than fail, so
the release record states whether each still reaches its case. The views'
minimum period will be the period less the worst slack, not exactly 800 ps.
The block's IR margin at 800 ps is about 0.1 point, so its current can rise
only about 5% above the estimate scaled with the clock. Hold at FF may fall
below +10 ps once the faster cells go in, before hold repair. Useful skew has
about 35 ps of room under the 80 ps skew limit, against a path about 78 ps
short.
