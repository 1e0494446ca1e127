Runs
====

Every layout run that decided something, failed ones too. Figures are at SS
with the grade (5% OCV, 7% aging late, 21 ps uncertainty) at 709 ps, with
ideal clocks before the clock tree. Cells count every placed instance,
taps included. Overflow and DRC count are for runs that reached global or
detailed routing.

===  ===========  =================  ============  =========  ==========  ========  ========  =====  ===========  ==========================
run  level        RTL                stage         WNS (ps)   TNS (ns)    hold      overflow  DRC    area (um2)   record
===  ===========  =================  ============  =========  ==========  ========  ========  =====  ===========  ==========================
1    csu_channel  f74a566, LANES 6   placement     -49.7      -14.18      +17.6     \-        \-     13,168 [1]_  `001_channel_first_place`_
2    csu_channel  f74a566, LANES 2   placement     -22.2      -0.37       +16.4     \-        \-     12,906       `002_lanes_choice`_
3    csu_channel  f74a566, LANES 3   placement     -55.7      -12.32      +16.1     \-        \-     13,573       `002_lanes_choice`_
4    shendi_csu   a3de765            placement     -215.2     -52.3       +4.8      \-        \-     4,936 [2]_   `003_top_first_place`_
5    shendi_csu   7a8fcfc            placement     +12.4      0.00        +21.8     \-        \-     5,328 [3]_   `004_top_place`_
6    shendi_csu   7c64721            placement     +23.5      0.00        +20.8     \-        \-     5,352 [3]_   `004_top_place`_
===  ===========  =================  ============  =========  ==========  ========  ========  =====  ===========  ==========================

.. [1] synthesized cell area, SRAMs included
.. [2] the strip's cells; the partitions were a provisional abstract
.. [3] the strip's cells; the partitions are their placement views (LANES = 2)

.. _001_channel_first_place: 001_channel_first_place.rst
.. _002_lanes_choice: 002_lanes_choice.rst
.. _003_top_first_place: 003_top_first_place.rst
.. _004_top_place: 004_top_place.rst
