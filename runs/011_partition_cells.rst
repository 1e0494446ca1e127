Run 50: where the partition's placed cells come from
====================================================

The partition synthesizes to 36,946 instances (eight SRAMs among them) and
places 52,978 without fill, 43% more. The count below is taken from the
final DEF of run 50 (make signoff at 62d5c10, RTL 8dc536b) by instance
name, and the hold buffers stage by stage from the DEF that each stage
writes (``scripts/hold_buffers.py BEFORE.def AFTER.def``).

========================================  =========  ==========  ===========================================
part                                      instances  of placed   added by
========================================  =========  ==========  ===========================================
synthesized logic and registers           36,929     69.7%       synthesis; the scan swap replaces flops
                                                                 one for one and adds none
SRAMs                                     8          \-          synthesis
slew and load repair (load_slew*)         9,559      18.0%       repair_design: 9,382 at placement, 108 after
                                                                 the tree, 65 after global routing, 4 in the ECO
hold buffers (hold*)                      3,152      5.9%        84 in the tree stage, 1,065 after it, 5 and
                                                                 758 at global routing, 1,240 in the FF ECO
taps                                      2,437      4.6%        tapcell
clock tree (its buffers and gate copies)  580        1.1%        the partition's tree script
port buffers                              214        0.4%        buffer_ports
tie cells                                 99         0.2%        synthesis, 97 of them split by repair
========================================  =========  ==========  ===========================================

The largest part after the logic is slew repair at placement. The timer
found 7,473 nets over the grade's 70 ps data transition at SS once the
cells were placed (7_place.log: RSZ-0034), and repair_design buffered 7,400
of them and resized 1,447 drivers. Synthesis times its netlist without
wires, so its small drivers meet the limit there and miss it on placed
wires. These buffers serve the slew limit.

Hold padding on estimated wires is 1,912 buffers (3.6% of the placed
cells), inserted after the tree and at global routing, and the FF ECO on
extracted wires added 1,240 more to reach its 13 ps margin. So padding on
estimates is not a large part of the growth.

What the hold buffers drive (``scripts/hold_buffers.py``, each stage's DEF
against the one before):

======================  ============  =================  ===========
load                    tree stage    global routing     FF ECO
======================  ============  =================  ===========
scan flop SI            685           489                1,053
scan flop D             80            152                162
SRAM inputs             214           101                10
other cells             98            29                 30
all                     1,065         758                1,240
======================  ============  =================  ===========

So 2,227 of the 3,063 hold buffers placed in these three stages pad scan
inputs. The ECO began at a worst hold slack of +9.3 ps at FF, found 179
ends under its 13 ps margin and added 1,240 buffers (11_eco_hold.log).
Record 012 (runs 52 to 55) takes this further and recovers 1,469 of the
hold buffers.
