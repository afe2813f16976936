Parasitics of the seam nets
===========================

The pair's ``parasitics`` check read 98 nets as unrouted: the nets that join
``u_lo``'s north pins to ``u_hi``'s south pins meet by abutment and had no
wire, so extraction gave them nothing. The row was kept as a fault of the
check.

Seam wires
----------

``flow/pair/route.tcl`` now draws, after detailed routing, one M5 segment on
each seam net. It runs from the south end of ``u_lo``'s pin to the north end
of ``u_hi``'s pin and has the pins' own width (24 nm), so it adds no metal
outside the two pin shapes. The stage stops if a seam net is not a pair of
abutted pins without a wire, or if it finds other than 98.

``signoff run signoff/zblend_pair.toml --only parasitics,routing,lvs``
(``build/pair_p1``) then annotated the 98 seam nets, and passed routing and
LVS, but still failed parasitics on 16 nets::

    fail SS: 16 of 1420 loaded nets have no or partial parasitics
             (unrouted or open?): hi_win_x[0], hi_win_x[1], hi_win_y[0], ...

The timing log of the same run shows the cause::

    [WARNING STA-1648] .../FF.spef line 136583, instance hi_win_x\[0\]_port_buf653:Y not found.

The eight port buffers that the floorplan adds by ``insert_buffer`` (those
that ``buffer_ports`` leaves out, the constant window bits) were named after
their port, brackets included. The SPEF writer escapes the brackets and the
netlist does not, so the names did not match. They now take the port's name
with the brackets replaced (``hi_win_x_0__port_buf653``).

Result
------

``build/pair_p3`` (``--only parasitics,power,ir,routing,lvs,slack,constrained``)::

    PASS  parasitics   3 of 3 items passed
    PASS  constrained  19 of 19 items passed

The pending row for parasitics is removed. Flat timing with the seam wires
(``make flat_timing``)::

    flat: func ss all   setup   28.6 ps  hold  30.8 ps  whole pair
    flat: func ff all   setup  191.8 ps  hold  12.6 ps  whole pair
    flat: shift ss all  setup 1385.5 ps  hold  30.8 ps  whole pair
    flat: shift ff all  setup 1656.8 ps  hold  12.6 ps  whole pair

Func setup at SS moved from +29.0 to +28.6 ps with the seam wires' load. The
seam DRC (``make seam_drc``) finds no new marker within 1.0 um of the seam.
