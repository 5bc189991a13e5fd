.. ==========================================================================
.. runs/tp-fx1.rst
.. Release 1.3 repairs: the four cases before and after
.. ==========================================================================

=========================================================================
tp-fx1: four faults of release 1.2 and their tests
=========================================================================

1 Runs
======

Each case was run on the top's RTL of release 1.2 (the sources of commit
25441d5, which carry the broadcast change) and on the repaired RTL of
79bfa5b, with the testbench of 79bfa5b in both. From a804053 on, that
testbench is the frozen one with tb/patches applied, which gives the same
files. The bench runs are the
simulator's, one at a time at seed 1; the floorplan targets ran on the
placed slice and top of the development build.

2 Results
=========

The table below gives each case's verdict before and after the repair.

=============================== ============================== =============================
Case                            Release 1.2 RTL                Repaired RTL
=============================== ============================== =============================
wake_order: per-bank order of   BENCH FAIL, 18 errors ("port 3 BENCH PASS, 24 answers, per-bank
port 3's answers after a wake   bank 7 answered id 208 before  order and contents as the
                                id 202")                       model's
reset_hold: pwr_sf_req edges in BENCH FAIL, 23 falls and 23    BENCH PASS, one fall and one
a 4,000-cycle rst_sf_n, rail on rises with the rail on         rise with the rail on, none
and off                                                        with it off
snap_reset with the snapshot    BENCH FAIL, 40 errors          BENCH PASS, 80 commands
hook, rst_sf_n in each of 40    ("snapshot bank changed at     checked
cycles of a SNAPSHOT and of a   clk_sf edge 7625, 2 edges
HOLD crossing                   after the acknowledge, before
                                its copy")
check-slice on a placement with exit 0 as the old recipe       status 1, "check.tcl ... ended
a port left without a pin                                      with status 1"
check-slice and check-top on a  exit 0 as the old recipe       status 1 at both levels
scan flop's QN left unconnected
=============================== ============================== =============================

The reset case takes the regulator's answer 20 hclk cycles after each
change of the request. The old reset branch set the request opposite to
the acknowledge in every cycle, so it followed the regulator for the whole
reset. The snapshot case cannot be seen at the ports, since zero is a value
that a SNAP register may read after rst_sf_n, so only the hook, which reads
the bank and the copy inside the design, shows it. The bad input of the
snapshot check (tests/cases/snapshot/clear_in_request.sed) fails with 16
errors.

3 Not checked
=============

The snapshot hook reads RTL names and runs on the RTL alone, and it skips
copies during hresetn. The reset case counts the regulator's delay in
clk_sf cycles (80). Power-on with pwr_sf_ack high, which the handshake's
rules exclude, leaves pwr_sf_req unknown in the four-state simulation,
since no flop of the controller is known before the reset has acted.
