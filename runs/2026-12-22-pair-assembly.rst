First assembly of zblend_pair
=============================

The pair was laid out from the pair synthesis netlist (the two ``zblend``
instances and two tie cells) against the block views of back-end run 4. The
blocks sit at (5.184, 5.184) and (5.184, 140.184) um, both R0, inside a die of
278.208 x 280.368 um. The ring is 5.184 um wide, twelve times the 0.432 um
that the M4 and M5 tracks and the sites share, so ``u_lo``'s pins lie on the
pair's tracks. Each of the 660 ports got a ``BUFx4_ASAP7_75t_R`` (450 inputs,
210 outputs), placed beside its port, and the shared ports (``clk``,
``rst_n``, ``pclk``, ``presetn``) sit on the west edge halfway between the
two blocks' pins, so that both branches are about 67 um long. M7 straps of
0.544 um at a 10.8 um pitch are the pair's supply pins and land on the
blocks' M6 straps (VDD at x = 8.316 + 10.8k um, VSS at 2.916 + 10.8k um).

Three faults were met on the way and mended:

- Detailed routing stopped at once on ``u_hi``'s west and east pins::

      [ERROR DRT-0073] No access point for u_hi/clk (zblend). 251 pins have none

  The block is 135 um tall, which is no whole number of M4 (0.048 um) or M6
  (0.064 um) pitches, so ``u_hi``'s pins sit 0.024 um off the pair's
  tracks. The floorplan now adds an M4 and an M6 track pattern through them.
- The router then left four M6 violations at the blocks' east edge, where
  ring M6 straps met wires leaving the blocks' M6 pins::

      violation type: Short
          srcs: net:net529 net:VSS
          bbox = (273.1280, 88.7680) - (273.1550, 88.8000) on Layer M6

  Rows and the ring's grid now stop 2.16 um short of the blocks' west and
  east edges.
- The merged GDS held 17 renamed copies of cells (``BUFx4_ASAP7_75t_R$1``
  and vias) that the blocks' GDS brought a second time. Each was checked
  against its original, found equal and replaced.

The seam nets (the APB request and response, frame sync, test pins and scan
chains between the blocks) need no wire, because the blocks' M5 pins touch
at y = 140.184 um.

====================================  ==============  ==============
figure                                first route     final
====================================  ==============  ==============
``u_hi`` pins without access          251             0
router violations                     4               0
ring cells (buffers and ties)         662             662
signal wire                           not routed      3,938 um
vias                                  not routed      5,336
renamed cell copies in the GDS        17              0
====================================  ==============  ==============

Flat timing
-----------

``make flat_timing`` linked both blocks' routed netlists under the pair's
netlist, read the block SPEF at ``u_lo`` and ``u_hi`` and the ring's SPEF,
and timed each mode at SS and FF in a session of its own. Every loaded net
was annotated. Slack in ps:

=====  ======  =====  ==========  ===========  =========  ===========  ============
mode   corner  check  whole pair  ``n_fsync``  scan seam  APB request  APB response
=====  ======  =====  ==========  ===========  =========  ===========  ============
func   SS      setup  -75.1       573.6        not timed  1452.7       4304.0
func   SS      hold   33.7        172.0        not timed  218.4        344.1
func   FF      setup  36.7        716.2        not timed  1713.3       4642.2
func   FF      hold   12.9        83.8         not timed  102.6        164.7
shift  SS      setup  1452.7      9664.6       9594.9     1452.7       3659.2
shift  SS      hold   33.7        172.0        134.5      218.4        344.1
shift  FF      setup  1713.3      9807.2       9770.4     1713.3       4300.3
shift  FF      hold   12.9        83.8         54.3       102.6        164.7
=====  ======  =====  ==========  ===========  =========  ===========  ============

The seam paths of DR7 all meet: ``n_fsync``
reaches ``u_hi``'s frame sync register with 574 ps to spare at SS, the scan
chains cross the seam with 9.6 ns in the 10 ns shift period, and ``u_hi``'s
response reaches ``s_prdata`` with 4.3 ns left of the bridge's 5 ns. The scan
chains are held off by case analysis in ``func``.

The check fails at SS in ``func`` on six endpoints, ``tuser`` to ``tready``
of each stream in both instances::

    flat: 6 endpoints at or below zero slack (setup)
    flat: func ss all          setup    -75.1 ps  hold     33.7 ps  whole pair
    FAIL flat func ss: all setup: slack -75.1 ps

The block drives ``pix_in_tready``, ``ref_tready`` and ``mv_tready`` from
logic that reads ``tuser`` in the same cycle. Between two 360 ps port budgets
the block alone met this with 16.8 ps. In the pair the two port buffers add
44 and 51 ps to the path, and the block's margin does not cover them. The
ring cannot remove them, since every port needs its buffer, so the block must
take these paths off its ports.

The constraints of commit dc1e2ed no longer cut the reset pins from the
registers' data pins, since the new RTL keeps the reset bypass to its own
AND gates. Timed again with those constraints, the run-4 views, which hold the
old bypass, fail at SS in ``func`` on 4,548 endpoints, worst -519.3 ps from
``rst_n`` to ``u_lo/u_shadow_regs.warp_q[1][13]``. The other three sessions
and every seam group gave the figures above. The check must be run again on
views of the block built from dc1e2ed.

With ``FLAT_CLK_PERIOD=400`` the check also failed at FF, which passes at the
real period (3,766 setup endpoints below zero, worst -472.3 ps).

Seam DRC
--------

``make seam_drc`` clipped a band of 5 um on each side of the seam from the
merged GDS, and the same bands at the north and south edges of the block's
own GDS, ran the flow's KLayout deck on all three, and compared the markers
by place. The clips are flattened because the deck reports a marker in the
coordinates of the cell that holds it, and markers are compared in
database units because whole nm rounded the two files apart.

::

    seam_drc: 7030 markers in the seam band, 2143 and 2143 in the block's own north and south bands, 2744 new
    PASS seam_drc: no new marker within 1.0 um of the seam

All new markers are ``V6.M7.AUX.2`` (the via narrower than the M7 strap over
it) at the M6 to M7 via arrays. They are the same rule that the block's own
grid arrays break in the same band (``V2.M3.AUX.2`` 734, ``V4.M5.AUX.2``
2,794, ``V5.M6.AUX.2`` 581), and the full DRC judges them. A copy of the GDS
with a stray M5 bar 16 nm beside the ``n_fsync`` seam pin failed::

    seam_drc: M5.S.1                2 markers,     2 not in the block alone,   2 of these within 1.0 um of the seam
    FAIL seam_drc: 2 new markers within 1.0 um of the seam

Sign-off
--------

Sign-off's ``placement``, ``routing`` and ``electrical`` checks passed on the
pair's DEF (0 router violations, 3,938 um of wire, a buffer at every port).
``slack`` failed::

    fail hold/func/SS: -0.17251 ns (at least 0), hi_ref_tvalid to u_hi/ref_tvalid; 430 of 488 endpoints miss
    fail output_setup/func/SS: -0.1967 ns (at least 0), u_hi/pix_in_tready to hi_pix_in_tready; 111 of 200 endpoints miss

With the constraints of dc1e2ed, ``rst_n`` to ``u_lo/rst_n`` also missed
setup by 46 ps at SS (two endpoints).

At this level the blocks are timed by their Liberty views, and the pair has no
registers of its own, so its port delays count from the clock source rather
than from the mean arrival inside the blocks (about 290 ps flat). The blocks'
input hold times and output delays include their own clock trees (170 to
235 ps), so every input misses hold and the outputs lose that much setup.
Flat timing, which counts from the registers inside the blocks, meets hold
on the same paths.

.. image:: zblend_pair_route.png

Not run: sign-off's ``drc``, ``lvs``, ``grid``, ``power`` and ``ir`` checks,
the deck on the ring outside the seam band, and an IR analysis of the M7
straps. The ring's SPEF is one extraction for every corner, since the kit has
one set of rules. The SRAM views are typical only, so paths through the
macros are estimates.
