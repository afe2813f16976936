Macro fault planting on the 1.7 layout
======================================

``make scan_capture_faults`` plants each macro fault in a copy of the
netlist written from ``place.def`` and simulates the copy only when
``tests/check_planting.py`` finds it exact. On the 1.7 layout
(``place.def`` sha256 ``b275b570674f6bb3...``) the check refused both
faults of ``reference_1_bit_35`` and ``reference_6_bit_180``, so 4 of the 24
simulations did not run and the target failed. The planter was not at
fault. Its copies were exact, and the check's own comparison on 4,096
random leaf sets found 0 of the compared pins differing on both sites. The
check could not name the good cell behind one of the copied inverters.

Cause
-----

Placement repair split the loads of some inverters onto clones
(``rebuffer*``) that read the same net as the cell they came from. Two of
them lie beside the copied logic of these sites:

==================  ===========================  ===================  ==================
site                driver of the shared net     inverter on the      its clone
                                                 observers' path
==================  ===========================  ===================  ==================
reference_1_bit_35  ``u_win_xbar._05913_``       ``_06061_``          ``rebuffer1184``
                    (AO32x1, net ``_00796_``)    (INVx2)              (INVx2)
reference_6_bit_180 ``u_win_xbar._05698_``       ``_05699_``          ``rebuffer1150``
                    (AO32x1, net ``_00581_``)    (INVx1)              (INVx1)
==================  ===========================  ===================  ==================

The planter copies the inverter on the path to the observers. The check
matches each added cell to a good cell by type and input nets, and took the
first of the names that fit, which is the clone. The clone's output
(``net1176``, ``net1142``) is not what the next copied cell reads in the
good netlist, so that copy matched no cell and every copy behind it stayed
unresolved::

    check_planting: FAIL added cell planted_copy_2 copies no cell of the good netlist
    check_planting: FAIL added cells whose inputs never resolve: planted_copy_10, ... planted_copy_9
    check_planting: FAIL u_ref_path.u_win_xbar.column_luma_q[0][0][0][5]$_DFF_P_.D moved from u_ref_path.u_win_xbar._03276_ to planted_copy_14_Y, outside the site

The 1.7 netlist has 3,506 ``rebuffer`` cells against 3,279 on 1.6. On 1.6
every copy passed the old check, so no clone there came first in name
order beside a copied cell.

Fix
---

The planter can give no copy that the old check accepts on these sites. A
copy of the clone would feed the next copy with the wrong net, and copying
both twins maps both copies to the clone ("copied twice"). The mend is
therefore in the check's matching, and ``tests/plant_fault.py`` and
``tests/macro_faults.txt`` are unchanged.

When more than one good cell fits an added cell's inputs,
``tests/check_planting.py`` now keeps those whose outputs feed what the copy
feeds. Every moved observer pin on the copy must have read that output in
the good netlist, and every added cell on the copy must have a good cell of
its type on the same pin of that output, with the same nets on the inputs
that the planting left alone. The first of the fitting cells is taken, or
the first of all when none fits, as before. The candidates still have the
same type and inputs as the copy, and every later test is unchanged. This
covers the one-to-one mapping, the moved pins, the reads of the pin and the
read bit, and the comparison with the fault forced, so a bad copy is still
refused.

Results
-------

``make scan_capture_faults`` ran in this worktree on a copy of the 1.7
build (``build/zblend`` from ``/var/cache/rel17/zblend``, stamps unchanged,
so only the script ran) with 4 simulations at a time:

==============================  =====================  =====================
figure                          before (1.7 release)   after (``3fa371d``)
==============================  =====================  =====================
enables seen, stuck at 0        125 of 128             125 of 128
enables seen, stuck at 1        118 of 128             118 of 128
macro faults seen, stuck at 0   10 of 12               12 of 12
macro faults seen, stuck at 1   10 of 12               12 of 12
simulations that did not run    4                      0
script time                     462 s                  465 s
``make scan_capture_faults``    FAIL                   PASS, 7 min 46 s
==============================  =====================  =====================

The two sites after the change::

    check_planting: u_ref_path.u_ref_buf.g_ram[1].u_ram.u_macro read bit 35 (...): 4 of 4 observers moved, 15 cells copied, 1 literals
    check_planting: 4 flop, gate, macro and output pins behind the change compared on 4096 random leaf sets, 0 differ
    reference_1_bit_35   read-bit   yes (4 flops, patterns 12 random, 0 biased)    yes (4 flops, patterns 10 random, 0 biased)
    reference_6_bit_180  read-bit   yes (2 flops, patterns 7 random, 0 biased)     yes (2 flops, patterns 9 random, 0 biased)
    macro faults seen: stuck-at 0 12 of 12, stuck-at 1 12 of 12
    scan_capture_faults: PASS

The 13 undetected enable faults are the same as on the 1.7 release run.

The planter and the check were also run on all 24 macro faults of the 1.6
netlist, written from the 1.6 ``place.def`` (``b1e3983609e24f77...``) with
``scripts/def_to_verilog.tcl``, and of the 1.7 netlist. Every copy passed
on both, in about 100 s for each netlist on one thread. The 1.6 run took
the test word keys of the 1.7 run, since ``rtl/zblend_pkg.sv`` and
``tests/macro_keys.sv`` are the same in both.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``reference_0_bit_6`` planted at bit 7 and checked as bit 6 (the
       script's own test, in the run above)
     - FAIL, "is not a copy of ce_in", "observer ... still reads the good
       logic", 4 pins differ with the fault forced
   * - ``reference_6_bit_180`` stuck at 0 on 1.7, with ``planted_copy_0``
       reading the AO32 copy in place of the copied inverter
     - FAIL, "copies no cell of the good netlist", 2 pins differ
   * - ``reference_1_bit_35`` stuck at 0 on 1.7, with ``planted_copy_2``
       reading the clone's output ``net1176`` in place of the copied
       inverter
     - FAIL, "an observer still reads u_ref_path._0318_, a copy of
       addr_in[3]", 4 pins differ

What was not checked
--------------------

- The whole ``make scan_capture_faults`` was not run on 1.6. Only the
  planting and its check were run there.
- CI, ``make scan_capture`` and the sign-off were not run.
- Twins that also feed the same cell types with the same other inputs
  are still taken in name order, and the check would then refuse an exact
  copy as before. No site of 1.6 or 1.7 ran into this.
- The machine was shared with other runs, so the times compare only
  roughly with the release run.
