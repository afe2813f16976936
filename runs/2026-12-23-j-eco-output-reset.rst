Output stage in a core reset: fault and metal-only ECO
=====================================================

The bench's new check of the output between pixels (review case G8) was
extended through core resets with ``+hold_in_reset``. On the RTL of the 1.2
base three sign-off runs then fail (``make eco_fault``)::

    eco_fault: base base.test-commit_reset: 30 outputs wrong in reset, first:
        ERROR dut @83076000 cycle 91393: in reset: pix_out_data=0x001c0 user=0 last=0, expected data 0x00387, user 0 last 0
    eco_fault: base base.test-dr2: 24 outputs wrong in reset, first:
        ERROR dut @17052000 cycle 18760: in reset: pix_out_data=0x00303 user=0 last=0, expected data 0x00122, user 0 last 0
    eco_fault: base base.test-dr4: 10 outputs wrong in reset, first:
        ERROR dut @10904000 cycle 11996: in reset: pix_out_data=0x31eeb user=0 last=0, expected data 0x6b2df, user 0 last 0

Cause
-----

A core reset drops ``pix_out_valid`` at once (``assign pix_out_valid =
pix_out_valid_q && core_rst_n``), but the valid bits of ``gain_blend`` clear
only at the first edge of the reset. At that edge the output gate is still
open on ``valid[15]``, so ``pix_out_data`` takes the pixel in stage 15, a
pixel that never comes out, and ``pix_out_user`` and ``pix_out_last`` take
its marks with ``pix_out_valid`` low. The interface states that between
pixels the data keeps the last pixel's value and both marks are 0 (review
case B1, minor: the data is meaningful only with ``pix_out_valid``). The
marks' part was not seen in these runs, since no reset fell with a marked
pixel in stage 15.

Fix
---

``eco/output_reset.patch`` adds the synchronized reset to the output gate's
enable and to both marks' data in ``rtl/gain_blend.sv``. The base's RTL,
scripts and database stay as they are; ``make metal_eco`` applies the patch
to a copy, synthesizes the copy for the checks that read a synthesized
netlist, and makes the same change on a copy of the routed base with
``eco/output_reset.tcl``:

- the output gate's ``ENA`` moves from ``valid[15]`` onto the existing AND
  of ``valid[15]`` and the reset, which feeds ``pix_out_valid``'s register;
- spare AO22 cells ``spare_32_mux0`` (14 um from the marks' registers) and
  ``spare_00_mux0`` (21 um), whose second input pair stays on its tie net,
  AND each mark with the reset net ``net2501``.

The router rerouted 9 nets with 0 violations, and every one of the 135,590
cells of the database, fill included, kept its master and place. The
stage's own timing of the touched pins:

=====================================  ===================  ===================
pin                                    before, setup/hold   after, setup/hold
=====================================  ===================  ===================
output gate ``ENA``                    567.3 / 86.6 ps      496.9 / 92.1 ps
``pix_out_user`` register D            639.9 / 46.0 ps      500.5 / 95.0 ps
``pix_out_last`` register D            621.5 / 52.2 ps      484.4 / 101.1 ps
reset buffer ``rebuffer2509``          315.3 / 87.7 ps      298.1 / 92.3 ps
=====================================  ===================  ===================

The block's worst slack in the stage report stayed at setup +32.0 ps (SS)
and hold +14.1 ps (FF), as on the base.

With the patched RTL, all twelve runs pass with ``+hold_in_reset``
(``make eco_fault``). The ECO's sign-off (``signoff/zblend_eco.toml``)
runs the bench with the case on, judges the patched layout with the block's
limits and a ``[frozen]`` table that keeps base layers, pins and outline
against the base's final DEF, and its ``equiv`` and ``rtl`` checks compare
the patched netlist with the patched synthesis and RTL. The release figures
are in ``runs/2026-12-23-k-release.rst``.

Not proved by eqcheck
---------------------

``make eco_equiv`` ran eqcheck on the patched routed netlist against the
patched RTL and gave no answer within 600 s (exit 2, "no relation between
the registers was found"), nor within 900 s with both resets named for 8
cycles. It is left out of ``make signoff``, and the sign-off checks above
stand for it.
