Runs 7 and 8: the partition from placement to sign-off
=======================================================

RTL at 641ae3d, LANES = 2, flow at 3f3acb3. The deeper pipelines placed the
partition at WNS +27.6 ps with 13.9% SLVT, against -22.2 ps in run 2, so the
clock tree, routing and the ECO stages were built on that placement.

The first pass through detailed routing (run 7) showed three faults, each
with its fix in the flow.

Hold into the SRAMs at FF. The SRAM asks 50 ps of hold at every corner,
and the stages repaired hold only at SS. Extraction at FF then read:

::

   worst slack min -23.62    tns min -3138.91
   u_update_lanes.ring[103] -> u_wave_ram1.u_macro/wd_in[39]   -23.6 ps

A hold repair at FF now follows the tree (8_hold) and global routing
(9_hold), and a last one runs on extracted wires (11_eco_hold).

Reports without wires. An extraction reaches this timer only through a SPEF
file. The first final reports came from a session that extracted without
reading the SPEF back, so they timed the layout with no wires at all (they
read +42 ps). Every stage now writes the SPEF and reads it back.

Slew on the SRAM data nets. Once extracted, 68 pins broke the 70 ps limit,
the worst at 110 ps, on 36 um nets from buffers to the SRAM pins. The SS ECO
(12_eco) repairs slew and capacitance on extracted wires and left none.

The clock-layer check then found one trunk net, a 2 um net between two
buffers of the tree, routed on M2 and M3, since its pins share one routing
cell. Trunk nets are now held to M5-M6 by name. Run 8 is the result:

=========================  =============  =============
figure                     flow (SS/FF)   sign-off
=========================  =============  =============
setup WNS                  +7.9 ps        +20.3 ps
hold WNS                   +7.5 ps (FF)   +7.5 ps (FF)
clock latency, skew        \-             268 ps, 17.9 ps
clock slew                 \-             24.4 ps
IR drop                    \-             0.47% (limit 0.5%)
power (SS)                 \-             44.0 mW
placed cells               50,641         50,641
utilization                62.8%          62.8%
SLVT                       14.5%          \-
router violations          0              0
=========================  =============  =============

``signoff run signoff/csu_channel.toml --record`` ended in SIGNOFF PASS with
28 checks passed (frozen, antenna, rebuilt, levels and faults not
applicable). The DRC deck ran on 49 of the 242 windows that it draws; 19,750
markers lie in the 11 rules that stock blocks also break and are not judged.
The routed netlist is proved equal to the RTL with scan_en at 0, and every
chain shifts in simulation on it.
