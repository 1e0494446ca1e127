Run 2 and 3: choosing LANES
===========================

The plan sets LANES within 2 to 8 to come nearest 322,000 placed cells for
the six partitions and the top together. The first synthesis at six lanes
gave 56,081 cells a partition, far over the plan's 50,000, mostly because
the front end alone is about 18,400 cells (four sine tables and multipliers,
two decimators and the filter's delay lines). A lane costs about 4,400
cells.

We synthesized and placed the partition at two and three lanes with the
same flow (4 threads):

=====  ================  ============  ==========  ======  ==================
LANES  synthesized       placed cells  WNS (ps)    SLVT    six partitions
                                                           and top (39,300)
=====  ================  ============  ==========  ======  ==================
2      38,851            57,610        -22.2       26.8%   385,000
3      42,531            63,707        -55.7       27.1%   421,000
=====  ================  ============  ==========  ======  ==================

Two lanes come nearest, so LANES = 2 (566b7eb). The design is 20% over the
estimate with it, and the plan records the measured size. With two lanes the
update takes 1,049 cycles of the 1,128-cycle retrace (partition bench, run
workload), within the budget of 1,068.

At two lanes the placed partition meets the target of -35 ps (-22.2 ps, TNS
-0.37 ns) with SLVT at 26.8% of all placed cells, taps included; of the 55,237 logic
cells it is 28.0%, exactly at the limit. It has too little margin
for the clock tree and routing, so the units of run 1 still get their extra
pipeline stage.
