Runs
====

Every run is taken at 888.8 ps with the project's constraints. Up to run 03,
slack is the project's placed timing (``make timing-place``: SS corner, 5%
derates, 27 ps setup uncertainty, placement parasitics, ideal clocks). From
run 04 to run 06 it is the flow's own figure at the last stage reached
(after the tree with propagated clocks, at global route with its
parasitics), and from run 07 on it is signoff's, on extracted parasitics,
with hold as its worst corner. Hold is
read against the flow's 10 ps margin. Area is the synthesized cell area with
the eight macros (12,450 um²).

=====  =========  ==  =============  ========  ========  =========  ========  =======  =======  ==========
run    RTL        P   stage reached  WNS (ps)  TNS (ps)  hold WS    overflow  DRC      cells    area (um²)
=====  =========  ==  =============  ========  ========  =========  ========  =======  =======  ==========
01     before     7   detailed       -153.1    -2955.5   +0.3       not run   not run  157,213  31,800
       35d1a0c        placement
02     35d1a0c    4   detailed       -66.9     -1236.7   +2.4       not run   not run  130,957  28,744
                      placement
03     bfe2aba    4   detailed       -0.2      -0.2      +3.6       not run   not run  131,720  28,778
                      placement
04     7e4ecac    4   global route,  +0.53     0.0       +8 before  0         not run  131,795  28,787
                      detailed                           repair
                      route stopped
05     7e4ecac    4   global route,  +0.10     0.0       met        0         45,365   131,795  28,787
                      detailed                                                after
                      route not                                               first
                      finished                                                pass
06     7e4ecac    4   global route,  -0.25     -0.25     met        0         36,669   131,795  28,787
                      detailed                                                after
                      route not                                               first
                      finished                                                pass
07     7e4ecac    4   GDS, whole     -4.5      -4.6      -8.4       0         0        131,795  28,787
                      sign-off run
08     7e4ecac    4   ECO repair,    not run   not run   not run    not run   not run  131,795  28,787
                      ECO route
                      killed (out
                      of memory)
09     7e4ecac    4   GDS, ECO       +17.6     0.0       -4.6       0         0        131,795  28,787
                      route killed
                      (out of
                      memory)
10     7e4ecac    4   detailed       +5.6      0.0       +7.0       0         not run  131,795  28,787
                      route,
                      machine
                      shut down
11     7e4ecac    4   detailed       +5.6      0.0       +7.0       0         not run  131,795  28,787
                      route,
                      machine
                      restarted
12     7e4ecac    4   GDS, ECO by    +6.2      0.0       +3.2       0         0        131,795  28,787
                      threshold
                      swaps, whole
                      sign-off run
                      (clock slew
                      fails)
13     7e4ecac    4   GDS, ECO by    +3.4      0.0       +2.9       0         0        131,795  28,787
                      threshold
                      swaps, whole
                      sign-off run
                      (SIGNOFF
                      PASS)
14     7e4ecac    4   GDS, ECO by    +3.4      0.0       +2.9       0         0        131,795  28,787
                      threshold
                      swaps, one
                      make signoff
                      from an
                      empty build
                      folder on
                      40e9134
                      (SIGNOFF
                      PASS)
15     patches    4   revision 2's   +3.4      0.0       +2.0       0         not run  131,940  28,787
       of eco/        gate-level     (est.)              (est.)
       on             patch placed
       7e4ecac        on run 14's
                      ECO
                      database;
                      route
                      stopped
                      (DRT-1231)
16     patches    4   revision 2's   -12.8     -44.3     +2.5       0         failed   131,940  28,787
       of eco/        ECO routed                                              (try F)
       on             with the old
       7e4ecac        nets held;
                      sign-off of
                      try F (FAIL);
                      try G
                      repaired,
                      partial
                      sign-off
17     patches    4   revision 2's   +5.4      0.0       +2.6       0         failed   131,940  28,787
       of eco/        ECO with the                                            (beside
       on             router's                                                the
       7e4ecac        check on the                                            patch)
                      spliced
                      design
                      (try I);
                      sign-off
                      FAIL
18     patches    4   revision 2's   +3.7      0.0       +2.6       0         0        131,942  28,787
       of eco/        ECO with the
       on             old nets
       7e4ecac        beside the
                      routes kept
                      as regular
                      nets (try
                      J); SIGNOFF
                      PASS
19     a271f2f    4   GDS, ECO by    +12.9     0.0       +1.3       0         0        132,189  28,863
                      threshold
                      swaps, one
                      make signoff
                      from an
                      empty build
                      folder;
                      SIGNOFF PASS
                      in a second
                      sign-off run
=====  =========  ==  =============  ========  ========  =========  ========  =======  =======  ==========

Records: `01 trial netlist at P = 7 <01_trial_p7.rst>`_, `02 P = 4
<02_p4.rst>`_, `03 registered reopen <03_reopen.rst>`_, `04 first pass through
the clock tree and global route <04_first_full_pass.rst>`_, `05 frozen outline
through global route <05_frozen_outline.rst>`_, `06 less M2 for the global
router <06_m2_adjustment.rst>`_, `07 routed design and the first whole
sign-off run <07_first_signoff.rst>`_, `08 first ECO round, stopped by
memory <08_first_eco.rst>`_, `09 closure run from an empty build folder
<09_closure.rst>`_, `10 second closure round <10_closure.rst>`_, `11 repeat
of run 10, lost in detailed routing <11_lost_route.rst>`_, `12 whole run,
threshold-swap ECO and sign-off <12_signoff.rst>`_, `13 whole run with the
clock tree's trunk registers moved, and sign-off <13_signoff.rst>`_, `14 one
make signoff from an empty build folder <14_signoff.rst>`_, `15 revision 2 as a
functional ECO on release 1.1 <15_rev2.rst>`_, `16 revision 2's route with the
old nets held <16_rev2_route.rst>`_, `17 revision 2 with the router's check on
the spliced layout <17_rev2_check.rst>`_, `18 revision 2 with the old nets
beside the routes kept as regular nets <18_rev2_neighbours.rst>`_, `19
revision 2 laid out by the flow, with the ports masked by the reset
<19_rev2_layout.rst>`_. Run 09's slack is the
ECO stage's reading of the routed design on extracted wires with the flow's
constraints, since its sign-off run did not come from make signoff. Runs 10
and 11 give the flow's own view at global route, since neither reached its
end. Run 15's slack is the ECO's own reading before routing, on release 1.1's
extracted wires with placement estimates for the new nets, and its area is
release 1.1's synthesized area, to which the patch adds 422 cells. Run 16's
figures are sign-off's on try F's routed database, its area release 1.1's
synthesized area, to which the patch adds 436 cells; run 17's are sign-off's
on try I's, to which the patch adds 446; run 18's are sign-off's on try J's
database, with the same 446 cells added. Run 19 lays revision 2 out from its
own RTL, so its cells and area are its own synthesis.
