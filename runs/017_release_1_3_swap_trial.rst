Runs 92 and 93: threshold swaps on release 1.2's partition, a first trial
=========================================================================

Release 1.3 is to turn the setup slack of release 1.2 into leakage: cells
of the routed, filled databases go to the twin of the same function and
drive with a higher threshold, which differs from them in the implant
layers alone, so that every wire and via stays release 1.2's. These runs
tried the swap on the partition. They stopped short of sign-off, because
the kit's slow-corner Liberty of the LVT AO cells was lost on this machine
(see the last section).

Where the leakage is (release 1.2)
----------------------------------

``scripts/leakage_table.py`` joins sign-off's power report of release 1.2
(run 90, SS, its workload, ``power/instances.tsv``) with the class and the
worst setup slack at SS of every cell, which the swap stage writes from
the layout database before it swaps (``reports/cells_before.tsv``). The
SRAMs' figure is their Liberty leakage, a typical-only view.

===========  ======  ========  =======  ========  ======  =======  ======  ======
class        cells   uW        SL       uW SL     L       uW L     R       uW R
===========  ======  ========  =======  ========  ======  =======  ======  ======
SRAM         8       1,031.2   \-       \-        \-      \-       \-      \-
clock tree   220     26.4      64       20.2      141     6.1      15      0.1
clock gates  846     152.9     483      137.5     346     15.4     17      0.1
registers    7,905   156.8     459      84.8      1,162   33.7     6,284   38.4
hold         1,793   2.4       0        0.0       3       0.0      1,790   2.3
logic        38,282  588.5     6,585    478.9     6,271   68.0     25,426  41.6
spares       520     0.6       0        0.0       0       0.0      520     0.6
ties         99      0.0       0        0.0       99      0.0      0       0.0
===========  ======  ========  =======  ========  ======  =======  ======  ======

The partition leaks 1,958.8 uW at SS, and the cells that may be swapped
(every standard cell but the clock tree, the spares and the ties) 900.6
uW of it. SLVT cells are 15% of the logic and hold 721 uW, 80% of the
standard cells' leakage. At SS an SLVT cell leaks 6.4 times its LVT twin,
and an LVT cell 6.8 times its RVT twin, by the means of the kit's Liberty
(``scripts/vt_twins.py``); the twins are 1.2 and 1.3 times slower.

Most cells have room. Of the 38,282 logic cells only 18 have a worst path
under 20 ps and 1,818 one under 50 ps:

===========  ==  ===  ====  =====  =====  ======  =======  ======  =======
class        <0  0-5  5-10  10-20  20-50  50-100  100-200  >=200   untimed
===========  ==  ===  ====  =====  =====  ======  =======  ======  =======
clock gates  0   0    0     1      62     135     216      432     0
registers    0   0    0     1      184    819     1,406    5,495   0
hold         0   0    0     1      4      11      188      1,589   0
logic        0   0    0     18     1,818  10,394  13,588   12,463  1
===========  ==  ===  ====  =====  =====  ======  =======  ======  =======

The swap (run 92)
-----------------

``flow/lowleak/vt_swap.tcl`` reads release 1.2's final database with
sign-off's SS extraction, which stays valid since no wire moves and the
twins' pins are those of the cells they replace. The layout tool's timer
then reads 19.42 ps of setup, against sign-off's 19.44 ps. Cells go from
SLVT to LVT and then from LVT to RVT, in order of leakage saved per ps that
the twin's delay adds (both from the Liberty means), with the timing
updated after every swap. A swap is kept only if every path through the
cell and through the cells that drive it keeps the guard (6 ps), the nets
around it stay under 65 ps of transition, and cells on paths from or to a
port keep their flavour. Only logic and hold buffers were swapped here;
clock gates, registers, the clock tree, spares and ties were not.

The first try kept those rules and still ended at 4.32 ps. The paths under
the guard did not run through any swapped cell. The timer merges slews: a
swapped cell on a side input of a gate slows that gate's output
transition, whatever input the path takes, and with it the setup time of
the register downstream. The third try also holds the partition's worst
path to the guard after each swap. The second had escaped the cell names
for the timer and added the transition check of the drivers' nets, and
changed nothing.

==================================  ========  =========  =========  =========
try (run 92)                        before    1          2          3
==================================  ========  =========  =========  =========
SLVT to LVT, kept                   \-        5,675      5,675      5,669
LVT to RVT, kept                    \-        7,395      7,395      7,364
cells swapped                       \-        10,219     10,219     10,198
setup at SS, layout tool (ps)       +19.42    +4.32      +4.32      +6.01
hold at SS, layout tool (ps)        +28.17    \-         \-         +27.79
run time, 8 threads                 \-        31 s       30 s       36 s
==================================  ========  =========  =========  =========

Of the cells that could go from SLVT to LVT, 6,347 were candidates, and of
those that could then go from LVT to RVT, 11,745 (11,739 in try 3).

Try 3 used 140 twin pairs, and 23,597 fillers beside swapped cells took
their new flavour. Its hold at FF, in the layout tool on sign-off's FF
extraction, is +11.20 ps before and after (sign-off: +11.8 ps); its worst
hold ends are SRAM inputs, where only slews moved (12.03 to 12.02 ps).
By the Liberty ratios of each swapped pair, the cells that may be swapped
would leak 476.5 uW in place of 900.6 uW, 47.1% less, with no clock gate
or register swapped. That is an estimate from the Liberty means, not
sign-off's power check, which did not run.

The committed stage differs from the one that ran in its reports alone
(endpoints within 10 and 20 ps, written by ``report_near_critical``).

Checks of try 3 (run 93)
------------------------

Sign-off ran the checks that need no slow-corner Liberty on a configuration
of its own (``signoff/csu_channel_lowleak.toml``), with ``--only``:

- frozen passed its 27 items against release 1.2's routed DEF: logic,
  placement, pins, pin order, outline, ports and clock tree unchanged, and
  every metal and via layer from V0 to Pad equal (cells resized 10,198,
  added, removed and moved 0, nets rerouted 0).
- drc and lvs passed on the swapped GDS, with the same 29,473 markers in
  the rules that stock blocks break as release 1.2.
- ``scripts/gds_layers.py`` compared release 1.2's GDS and the swapped one
  layer by layer on the flattened geometry: all 34 layers equal but the
  SLVT (97/0) and LVT (98/0) implants (46 s on four threads).
  ``make gds-layers-fault`` showed it fail on a copy with one M2 shape
  moved by one database unit.
- ``scripts/vt_twins.py`` found all 636 pairs of the kit's three LEFs equal
  once the implant layers are set aside, and refused the two pairs of a
  copy of the LVT LEF with one pin rectangle of INVx1 moved by 1 nm (run at
  TT for the reason below; the LEF comparison does not depend on the
  corner).

What stopped the work
---------------------

While these scripts were tested, a test that doctored Liberty files wrote
through a symbolic link into the kit and left
``asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz`` as five bytes. The machine
holds no other copy. Every slow-corner session reads it: the layout tool's
SS timing, synthesis, the equivalence checks, sign-off's timing, power and
equivalence checks, and ``scripts/vt_twins.py``, which now refuses it
(``make twins`` fails with "Not a gzipped file"). All SS figures above come
from runs made before the file was lost (try 3 ended at 09:54, the file was
overwritten at 09:56). Nothing further at SS can run here until the kit
is restored, so the top's swap, the views, both release 1.3 sign-off runs,
the power figures and the release itself are still to do.

The work went on in record 018 on a replaced machine with a whole kit,
where the same stage gave try 3's counts again (run 95).
