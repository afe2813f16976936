Placed design check
===================

``scripts/check_placed.tcl`` reads the placed DEF in the layout tool and
fails on four kinds of fault:

- a gap in the constraints of ``func`` or ``shift``, each mode read into a
  mode and scene of its own and judged by ``check_setup -verbose``
  (unconstrained endpoints, ports without delays, unclocked registers,
  loops),
- a pattern in a constraint query (``get_ports``, ``get_pins``,
  ``get_clocks``, ``get_lib_cells`` and the others) that matches nothing,
  each pattern looked up alone,
- a macro that is not fixed, leaves the core, sits off the manufacturing
  grid, has a signal pin off the tracks of its layer or overlaps another
  macro, or a cell placement that ``check_placement`` rejects,
- a VDD or VSS shape that ``check_power_grid`` finds apart from the grid, or
  a supply pin of any instance that is not on its supply net.

A supply fault in the flow
--------------------------

On the first run the placed DEF of the flow failed the last check::

    FAIL supply: 14186 of 95394 supply pins are not on their supply, first {fsync_q$_DFF_P_/VDD} ...
    check_placed: FAIL, 1 faults

The 14,186 pins are the VDD and VSS pins of the 7,093 scan flops. The scan
swap destroys each flop and creates its scan twin after the power grid step
has run ``global_connect``, so the new instances never join the supply nets,
and ``floorplan.def``, ``scan.def`` and ``place.def`` all carry them open.
``check_power_grid`` does not see this, since it judges the grid shapes. The
clock tree step runs ``global_connect`` again, so the later stages recover.
The fix is to run ``global_connect`` after ``replace_scan_flops`` in
``flow/floorplan.tcl``. Until it lands, ``make check_placed`` and so
``make ci`` fail here.

=================================  ===============  ======================
figure                             ``place.def``    after ``global_connect``
=================================  ===============  ======================
supply pins                        95,394           95,394
supply pins open                   14,186           0
VDD and VSS grid shapes apart      0                0
verdict                            FAIL             PASS
=================================  ===============  ======================

The second column comes from a copy of ``place.def`` in which
``global_connect`` was run with the rules of ``flow/pdn.tcl``, and every
check passed on it.

Seen failures
-------------

Each fault was planted in a copy of that connected DEF or of the functional
constraints, and the script exited with 1 each time, naming the fault:

=========================================  =================================================================
bad input                                  what the script printed
=========================================  =================================================================
``set_output_delay`` lines of the east     ``FAIL timing: func: There are 23 output ports missing
outputs removed from ``func``              set_output_delay.`` and ``There are 23 unconstrained endpoints.``
``pix_out_valid`` misspelled as            ``FAIL constraints: func: get_ports pix_out_vld matches nothing``
``pix_out_vld`` in ``func``                and the same two gaps for ``pix_out_valid``
macro A0 (``g_ram[0]``) moved 10 nm        ``FAIL macro: u_ref_path.u_ref_buf.g_ram\[0\].u_ram.u_macro has
down in the DEF                            521 pins off their tracks, first rd_out[0] on M4 at 87170``
VDD pin of one flop disconnected           ``FAIL supply: 1 of 95394 supply pins are not on their supply,
(``u_shadow_regs.warp_q[2][5]``)           first {u_shadow_regs.warp_q\[2\]\[5\]$_SDFFE_PP0P_/VDD}``
east output delays removed from ``shift``  ``FAIL timing: shift: There are 23 unconstrained endpoints.``
=========================================  =================================================================

Note that ``check_placement`` passed the moved macro. The query check caught
the misspelled port although the other patterns of the same query matched,
while ``check_setup`` saw only the output left without a delay.

Not checked
-----------

Queries made inside the timer's own procedures, queries with ``-quiet`` or
``-of_objects``, and whether an exception matches a path are not judged
here. The early sign-off run judges the last. The check takes about 3 s in
the layout tool and about a minute in OpenROAD, which reads the Liberty
files more slowly.
