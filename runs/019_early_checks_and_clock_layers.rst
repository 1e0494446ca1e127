Runs 102 to 105: early sign-off in CI, and the clock-routing report held to the requirement
=============================================================================================

Two delivery checks were weaker than the requirements ask. CI had run no
early sign-off since it moved to rebuilding release 1.1 and patching it,
so no CI step judged the constraints' exceptions or the tap rule at
either level. The clock-routing report passed both levels only because
its script let a trunk net run 1.5 um a pin off its layers, which the
requirements do not allow. Release 1.3's layout does not change here.

Release 1.3 again (run 102)
---------------------------

``make signoff`` on a clean clone of 5937cf7, on a new machine with an
empty build, took 101 minutes beside CI. It gave every verdict and figure
of run 98: release 1.2's partition SIGNOFF PASS and top SIGNOFF OPEN on
the frozen row, release 1.3 SIGNOFF PASS at both levels (28 and 29
checks), flat setup +6.0 ps and hold +9.1 ps at FF, clock insertion
582.3 ps and skew 41.4 ps, IR drop 2.572%, leakage of the swappable cells
47.0%, 43.9% and 46.7% lower. It is the first whole run of the chain as
fixed in d760b50, and no step after sign-off ran the swap, the views or
the GDS again. Its clock-routing lines still read ``pass`` with the old
allowance.

The frozen row of release 1.2's top (a ``tool:`` row) was tried again
with sign-off 1.6d. It stops as before, with "frozen.start is the final
layout itself", so the row stays.

Early sign-off in CI (runs 103 and 104)
---------------------------------------

CI now runs ``signoff run --early`` on each level, on release 1.1's placed
DEFs from ``make base`` (the constraints and the grade have not changed
since 0404fc7): the partition's after the base build, the top's after the
patched partition's views exist. Each step fails CI when the run fails.

Run 103 (``.ci/run`` at 60049c1) failed the partition's step: the SDC
sources the grade set-up, which a clean build makes only later, and the
run stopped with "couldn't read file build/grade/grade.tcl". The same
command had passed by hand in a build that already held the grade. The
run was stopped at the partition's layout step. d08e254 makes the grade
first. Run 104 (``.ci/run`` at d08e254) then passed 34 steps in 62
minutes, beside run 102:

==============  =====  ======================================================
step            time   result
==============  =====  ======================================================
channel_early   69 s   SIGNOFF PARTIAL: placement (taps), exceptions,
                       constrained, sdc passed; 33,774 endpoints, 2
                       exceptions
top_early       49 s   SIGNOFF PARTIAL: the same four passed; 19,478
                       endpoints, 12 exceptions, 504 excepted endpoints
==============  =====  ======================================================

The excerpts are in runs/reports/ci_early.txt.

The clock-routing report (runs 102 and 105)
-------------------------------------------

The report now counts every piece of a trunk net's wire off the trunk
layers, and fails on any. On release 1.3's final databases of run 102
(and on release 1.1's, which have the same metal):

============  ============  =====  =====  =====  =====  =====
level         trunk layers  M2     M3     M4     M5     all
============  ============  =====  =====  =====  =====  =====
csu_channel   M5-M6         7.1    1.6    6.4    \-     15.1
shendi_csu    M6-M7         7.6    9.4    21.9   21.2   60.1
============  ============  =====  =====  =====  =====  =====

To find the cause, the report splits the wire into pieces of up to
0.05 um, longer runs whose middle lies within 0.25 um of a pin of the net,
and runs farther away:

============  ==============  ===========  ==========
level         pieces          runs near    runs away
============  ==============  ===========  ==========
csu_channel   490, 4.7 um     38, 5.5 um   7, 5.0 um
shendi_csu    4,882, 56.4 um  47, 3.8 um   none
============  ==============  ===========  ==========

The pieces are where the via stacks from the trunk land on each lower
layer on their way to the clock buffers' M1 input pins; a listing of the
partition's ``clk`` net shows five of them, 18 to 45 nm long, around its
one stack. The runs near a
pin offset a stack by up to 0.33 um, mostly on M4. The seven runs away
from pins, on M2 and M3, belong to the nets from the eight SRAMs' clock
gates to their clock buffers (``_08418_`` to ``_08425_``). They count as
trunk since each drives one buffer, but the flow holds only nets marked
as clock nets to M5-M6, and these are not marked. At the top, 19.5 um of
the 21.2 um on M5 are pieces; the six runs of 0.096 um onto the
partitions' clock pins, which lie on M5, are among the rest.

No layout was tried against it. A new layout could hold the SRAM clock
nets to the trunk layers and might route the stacks without offsets, but
every stack down to an M1 pin passes the lower layers, so we do not expect
a route to remove the pieces. The requirements' condition is therefore
listed as not met: signoff/pending has a row ``clock_layers`` with each
level's figure, and ``make check-clock-layers`` ends a level OPEN only
while its report shows that wire alone and no more of it than the row
gives. Seen on bad inputs:

- the fault case, the partition with its longest trunk net moved 20 um
  onto M4: "clock_layers: FAIL 34.3 um of trunk wire off M5-M6 on 28
  nets", then "misses beyond what signoff/pending lists (15.1 um)", and
  the report names ``clk_trunk_north_west_out`` with 20.00 um;
- a layout step that writes no report and exits 0, which the check takes
  as a pass: "clock_layers: FAIL csu_channel passes, and signoff/pending
  still lists it".

The whole chain with the new check (run 105)
--------------------------------------------

``make signoff`` on a clean clone of 15d9f83 took 87 minutes alone. Its
summary (runs/make_signoff.txt) equals run 102's line for line but for
the clock-routing lines, which now read, at both releases::

    clock_layers: FAIL  15.1 um of trunk wire off M5-M6 on 28 nets, 0 unrouted, 0 odd sinks
    clock_layers: OPEN  csu_channel has 15.1 um of trunk wire off its layers; signoff/pending lists 15.1 um
    clock_layers: FAIL  60.1 um of trunk wire off M6-M7 on 224 nets, 0 unrouted, 0 odd sinks
    clock_layers: OPEN  shendi_csu has 60.1 um of trunk wire off its layers; signoff/pending lists 60.1 um

Sign-off's verdicts did not change with the new row of signoff/pending:
release 1.3 SIGNOFF PASS at both levels (28 and 29 checks), release 1.2's
top OPEN on its frozen row.

Run 106 (``.ci/run`` on a clean clone of 005620c, the tree of run 105 with
documents) passed its 34 steps in 64 minutes alone, against 49 minutes
for run 101's 32 steps. The two early runs took 73 and 61 s of it;
most of the rest is slower steps of the same kind (the top's layout check
346 s against 318 s in run 104).

Not checked
-----------

- ``signoff run --release`` was not run again, so whether the release
  bars read the project's own row ``clock_layers`` is not known.

- No layout that removes the runs or holds the SRAM clock nets was made,
  so how much of the 15.1 and 60.1 um a new route could remove is not
  known.
- The report's split into pieces and runs describes the wire. It decides
  nothing: every piece fails the check.
