Scan capture through the clock gates
====================================

Review case G6 found that release 1.1 kept every clock gate open whenever
``s_test_mode`` was 1, in capture too, so a stuck-at fault on a gate's
enable could not be seen by scan patterns. Release 1.2 wires every gate's
test pin to ``s_scan_en`` alone (``rtl/zblend.sv``, commit ``aa1331c``).
The locked bench passes unchanged on the RTL (16 of 16 bench items).

The first layout undid the change
---------------------------------

``make scan_capture`` (``scripts/scan_capture.sh``) loads the chains of
the placed netlist with eight patterns, gives one ``clk`` edge and then one
``pclk`` edge 8 ns later with ``s_scan_en`` 0 and ``s_test_mode`` 1,
unloads, and checks that every flop behind a closed gate kept its loaded bit
and every other flop took its ``D``. It then ties one gate's enable to 1 in
a copy of the netlist and requires that copy to fail.

On the first layout of the RTL change the good netlist failed, as it does
on release 1.1's placed netlist::

    scan_capture: wrong after capture: free-running 0, open gate 0, closed gate 4084
    scan_capture: good netlist: FAIL

All 58 gates' ``SE`` pins sat on the output of ``test_clock_gates_open_or``,
an OR of ``s_scan_en`` and ``s_test_mode``. ``flow/scan.tcl`` opens in test
every gate whose test pin synthesis tied low, and it took a pin for tied
when its net had no driving cell. With the new RTL, synthesis leaves the
pins on the ``s_scan_en`` port's own net, which has none, so the step put
all 58 behind the old OR again. The step now counts a net with a port as
wired and opens a tied gate with ``s_scan_en`` alone. The floorplan log
then reads::

    scan: 58 clock gates have their test pin wired by the RTL
    scan: 0 clock gates opened in shift by this step

Result
------

On the placed netlist of commit ``fe79846`` (8 s), and the same on the
final netlist::

    scan_capture: gates over 8 patterns: closed 229, open 235, unknown enable 0
    scan_capture: flops checked: free-running 2416, open gate 24219, closed gate 31669 (D differs from Q in 3804)
    scan_capture: wrong after capture: free-running 0, open gate 0, closed gate 0; wrong after load 0
    scan_capture: good netlist: PASS
    scan_capture: stuck-at 1 on the enable of u_ref_path.u_win_xbar.u_column_gate.u_cell
    scan_capture: wrong after capture: free-running 0, open gate 0, closed gate 957; wrong after load 0
    scan_capture: stuck-at netlist: FAIL (must be FAIL, with flops of u_ref_path.u_win_xbar.u_column_gate.u_cell changing)
    scan_capture: PASS

The pattern generator reads each enable from the netlist under test, so a
netlist with an enable tied to a constant agreed with itself. Both capture
scripts now refuse such a netlist, and were seen to fail on the stuck-at
copy given as the good netlist.

Every enable stuck at 0 and at 1
--------------------------------

Review case S1 showed that an enable stuck at 1 changes nothing behind a
group that keeps its own load condition. ``make scan_capture_faults``
simulates each of the 58 enables stuck at 0 and at 1 and compares every
unload with the good one (102 s, four simulations at a time). On the
snapshot of the first 1.2 layout:

==================  ========  ===========================================
fault               seen      missed, and why
==================  ========  ===========================================
stuck at 0          49 of 58  9 gates that no pattern opened
stuck at 1          25 of 58  25 behind groups that hold by their own load
                              condition, so redundant, and 8 stage gates
                              that no pattern closed
==================  ========  ===========================================

The script fails if a stuck-at-0 fault is missed behind a gate that a
pattern opened with ``D`` different from ``Q``. That was seen once with a
simulator stand-in that returned the good netlist for a fault copy.

What is not covered
-------------------

- The SRAM read data is unknown in capture (review case S3): the good run's
  unload has 400 unknown bits in the crossbar's column flops of pattern 0,
  which every comparison leaves out.
- The resets are held high, so the reset terms of the enables are not
  tested.
- Eight random patterns with the inputs idle never open 9 of the gates.
  A pattern generator would reach more of them. The "holds by its own load
  condition" class is a structural finding (``Q`` reaches ``D`` through at
  most four logic cells), not a proof that the hold equals the enable.
