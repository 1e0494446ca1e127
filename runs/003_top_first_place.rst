Run 4: first placement of the top
=================================

RTL at a3de765, synthesized by hand to 20,673 cells, on a 742.4 by 264.6 um
die with a provisional abstract of the partition (its port list and the
outline of run 1, every pin registered). The strip's cells filled 20.5% of
its rows. Setup repair ran in LVT and RVT, then a Vt swap alone could use
SLVT, which ended at 10.1%.

WNS was -215.2 ps (TNS -52.3 ns, hold +4.8 ps):

==================  =========  =========  ==========================================
group               endpoints  TNS (ns)   worst
==================  =========  =========  ==========================================
solver internal     371        -48.3      full products, -190.6 ps
partition inputs    48         -3.46      cfg words to u_channel5, -132 ps;
                                          reset register to u_channel5, -122 ps
top ports           32         -0.51      sweep_sync, -215 ps, 370 um in 17 buffers
DAC outputs         6          -0.03      -5.6 ps
==================  =========  =========  ==========================================

The solver's products were single stages, and single registers drove
signals across the 740 um strip. Fix (7a8fcfc): the solver forms its
products from partial products of at most 27x6 bits and still closes in 7
cycles; sweep_sync, sweep_active and sweep_start pass a register halfway and
one at their end; the cfg bus passes two relays; every partition gets its own
boundary copies; the reset passes three registers to each load. The solver
alone now reaches a period of about 486 ps in synthesis, against 643 to 673
before.
