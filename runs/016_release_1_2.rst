Runs 82 to 91: the retrace park as a metal-only change, release 1.2
===================================================================

Release 1.2 adds CONTROL bit 2, ``retrace_park`` (interface, Channel
registers and Sample and sweep timing). The partition's base layers stay
those of release 1.1: the change is made on its spare cells and in metal,
and the top is release 1.1's as it stands, on the patched partition's
views.

The base (run 82)
-----------------

``make base`` takes the tree of release 1.1 (commit 0404fc7) out of git and
builds both levels there with their own Makefile, to the routed and filled
databases and their GDS, in five minutes on seven cores. The digests of the
rebuilt files equal those of the build of 0404fc7 that CI made for release
1.1. A GDS carries its writing time in its headers, so its digest is taken
with those dates set to zero (``scripts/gds_digest.py``); the two raw GDS
files of the partition differ in those bytes alone.

=====================================  ==================================================================
file                                   sha256 (GDS: with header dates zeroed), both builds
=====================================  ==================================================================
csu_channel final.def                  d555ad71a29d7a9095a37b65e654e12d13aee4d6a811c59f221e6937176e47bc
shendi_csu final.def                   06f8ee6f53de8cd7a0ec808a7ebad7738530814fd67e6cee0c3f554c306a6f55
csu_channel final.gds                  a38c61fe83506748317d7b14c1a64077da9493f4d18d9cb5176c8a82a24c807a
shendi_csu final.gds                   2fd860c446c9b20ced65dc5a1e09b2bfdf32c386d09d0937ebb3f66ece0d18f9
=====================================  ==================================================================

What the change alters
----------------------

The new RTL is synthesized as usual. Its netlist and release 1.1's routed
one differ everywhere in structure, since synthesis maps the whole design
afresh, so they are compared by function: ``scripts/cone_diff.py`` gives the
next state of every register and output of both netlists the same 65,536
random values of the registers, inputs and SRAM outputs, with clock gates
folded into their registers' enables and scan held off. Only
``u_regs.control_park`` (new), ``u_regs.rdata[2]``, the 16 bits of
``u_waveform_player.code`` and ``u_waveform_player.load`` differ, as the
plan says, besides the scan outputs, which a netlist from synthesis ties
low. ``make patch-scope`` fails if the plan's list and the comparison
disagree (``make patch-scope-fault`` shows it on a plan without
``rdata[2]``). We also tried the equivalence checker on the two netlists,
register by register: it paired some clock gates of one synthesis with
others of the other and gave no usable list.

The patch
---------

``flow/channel/patch.tcl`` reads release 1.1's final database and the plan
``flow/channel/park_patch.tcl``, in which each gate of the change is a spare
function with its inputs, and each pin of a release 1.1 cell that moves is
named. Every gate takes the free spare of its function nearest its anchor
cells. Its inputs leave the group's tie cell, and a pin that the plan leaves
out stays on it. No cell is added, removed, moved or resized.

=================  ========  ===============  ===============  ====================================================
function           gate      spare            place (um)       drives
=================  ========  ===============  ===============  ====================================================
CONTROL bit 2      DFFHQNx1  spare_032_flop   79.70, 121.91    ``park_n`` (its complement)
to the chain       BUFx4f    spare_032_buf    80.46, 121.91    ``park_n_far``: the next chain flop, the buffer below
to the registers   BUFx4f    spare_031_buf    59.72, 121.91    ``park_n_regs``
hold term          NOR2x1    spare_026_nor    46.55, 105.70    ``park_keep`` = park and no write
next state         AO22x1    spare_026_ao     47.82, 105.70    ``park_next``
write strobe       INVx1 x2  spare_026_inv_b, 45.98 / 45.82,   ``park_write_n``, ``park_write``, from the write of
                             spare_026_inv_a  105.70           CONTROL
next state, far    BUFx4f    spare_026_buf    49.36, 105.70    ``park_next_far``, 48.5 um to the multiplexer
scan select        AOI21x1   spare_032_aoi    78.03, 121.91    ``park_scan_en_n`` (B on scan_en, A1 and A2 low)
scan multiplexer   AO22x1    spare_032_ao     78.92, 121.91    ``park_d``, the flop's D
address 0          AOI21x1   spare_026_aoi    46.93, 105.70    ``park_select`` (A1 and A2 joined: a NOR2)
its complement     NAND2x1   spare_026_nand   46.22, 105.70    ``park_other`` (inputs joined)
read-back          OAI21x1   spare_026_oai    47.36, 105.70    ``park_read``, B1 of rdata[2]'s AO22
retrace            INVx1     spare_032_inv_a  76.92, 121.91    ``park_retrace`` = cycle_count[14]
strobe             NAND2x1   spare_032_nand   77.33, 121.91    ``park_slot_open``, the load slot's fifth input
select             NOR2x1    spare_032_nor    77.65, 121.91    ``park_play``, the code's idle select
select             INVx1     spare_032_inv_b  77.08, 121.91    ``park_idle``
=================  ========  ===============  ===============  ====================================================

Eight pins of release 1.1 cells move: the load slot's AND5 takes
``~sweep_cycle[14] | retrace_park`` on its last input, so it strobes the
park slots too; the code register's multiplexer takes ``active_complete &
~cycle_count[14]`` in four select pins, so it offers IDLE_CODE all through
the retrace, which its clock gate lets in only at a park slot; rdata[2]'s
AO22 takes the read-back; and the inverter ``_43058_``, whose place the
read-back took, is left as a spare, input on a tie cell and output open.
The flop's clock pin joins the leaf ``clk_leaf_east2_3_out``, whose nearest
register is 10.7 um away, and the flop enters scan chain 3 in front of
``u_update_lanes.old_arrive``, which now takes ``park_n_far``
(``reports/13_patch.txt`` in the partition's build has the whole list).

doc/images/csu_channel_patch.png shows the whole partition and
doc/images/csu_channel_patch_detail.png the patch's corner, with the used
spares marked and the wiring of every changed net drawn over the layout
(``make picture-patch``).

Routing (runs 83 and 89)
------------------------

Only the nets whose pins changed are routed. We judged each way of routing
them by ``scripts/route_diff.py`` on the DEFs of release 1.1 and the patch,
which lists every net whose wiring changed and the layers it changed on.
Tries a to g (run 83) routed the touched nets in the patch session itself,
incrementally; try h (run 89) is the one kept.

===  =========================================================  ============================================
try  routing of the touched nets                                layers changed
===  =========================================================  ============================================
a    wires of all touched nets removed, routed again on M2-M3   M1 to M6 (41 um of M4 and 7 um of M6 gone)
b    wires kept; new nets on M2-M3, old nets free               M1 to M6 (branches up to M6)
c    b, and the router's top layer M3                           every net routed again (77,000 violations);
                                                                stopped
d    b, all touched nets held to M2-M3                          M1 to M6: a net held below its old wire is
                                                                routed again whole
e    d, and guides over the old wires                           as d
f    old nets freed again before detailed routing, with        M1 to M6 (branches on M4 to M6)
     guides; also with the touched nets routed first
g    each old net held to M2 up to its own top layer, new       M1 to M5, V1 to V4; three neighbours moved
     nets to M2-M3 (kept)                                       (release 1.2 as first signed off, run 86)
h    held routing: every old wire fixed, the new connections    M1 to M3, V1, V2; no neighbour moved
     routed on M2-M3 in a scratch session and spliced in
===  =========================================================  ============================================

Try h (``PATCH_ROUTE = held``, the default) works in four steps, all in
``make patch-channel``:

1. ``flow/channel/patch.tcl`` makes the edits of the plan as before and
   writes the edited database with, for every touched net, the pins it
   kept, gained and lost and their shapes (``reports/13_edit_nets.txt``).
2. ``scripts/patch_splice.py trim`` takes off each lost pin's landing, the
   via on that pin, and the wire that led to that pin alone, as far as it
   stays on M3 and below (``reports/13_edit_trim.txt``).
3. ``flow/channel/patch_route.tcl`` reads that DEF into a scratch session
   and makes every net that it does not route special, with its wire near
   the patch as fixed special wiring, so that the router can move none of
   it. A new net is routed whole. An old net that gained pins routes a
   branch net of its own from its nearest old pin to the new pins, with
   the old wire as the branch's own fixed wiring, so that the router keeps
   clear of it only where it meets other nets. Where the router finds no
   access to that old pin it takes the next nearest: ``net3333``'s branch
   starts from ``u_regs.chirp_rate_reg[2]``'s D pin, since
   ``u_regs.start_freq_reg[2]``'s D had none. All layers but M2 and M3
   are closed to the new wires.
4. ``scripts/patch_splice.py splice`` adds the scratch session's wiring to
   the edited DEF, a branch's after its net's own, and
   ``flow/channel/patch_join.tcl`` reads the result into the patched
   database, where the router's check finds no violation.

The scratch session's own check counts 144 violations, every one between
an old net's pins and the same net's wire held by its branch, or a piece
of that held wire; in the joined database they are one net and the check
finds none.

In the first held route (run 89), two new wires from weak drivers came
over the 70 ps slew limit at SS in the layout tool's own extraction: the
read-back's input ``_10721_`` from the AND5 ``_42898_`` (72.3 ps at the
driver, 72.4 ps at the OAI) and ``park_play`` from the spare NOR2 (71.7 to
71.8 ps). Their wires had 2.85 and 2.71 fF over 12.9 and 12.5 um, 10 to 12%
more a micron than the routes of try g, which ran partly on M4 and M5. The
plan now names both with ``patch_spaced``, and the scratch session routes
them with twice the least spacing to other wires, through a rule of that
session alone; the spliced wire has the default width. In the release's
layout (run 90) their wires have 2.08 and 2.37 fF over 13.1 and 13.3 um,
and their drivers' slew is 61.1 and 67.6 ps there.

Of the 33 nets whose wiring changed, 17 are new and 16 are old nets that
gained or lost pins, the three spare groups' tie nets among them; the net
``_10881_``, which lost its only pins, is gone. No other net's wire moved,
and M4 and above are release 1.1's. The whole change and its wire by layer
are in ``reports/13_patch_route_diff.txt`` in the partition's build, and
below for the release run.

Timing of the plan (run 83)
---------------------------

The plan took eight rounds, each judged in the layout tool at SS on its own
extraction, where release 1.1 reads +13.8 ps.

=====================================================================  ==========  ============
plan                                                                    setup (ps)  worst slew
=====================================================================  ==========  ============
flop between the registers and the player, no buffer                    -84.3       193 ps
flop by the player, one buffer to the registers                         -18.1       158 ps
and a buffer on the next state                                          -19.8       87 ps
idle select from cycle_count[14] instead of the load slot               +9.8        84 ps
and a local cycle_count[14]                                             -5.9        79 ps
read-back in the place of ``_43058_``                                   +13.8       72 ps
second buffer, AOI21 as the scan inverter, write strobe made locally    +13.8       under 70
=====================================================================  ==========  ============

The first plan drew the idle select from the load slot's AND5 and added two
gates in front of the code register's multiplexer, which missed by 84 ps.
The select from cycle_count[14] rests on the clock gate, which opens in the
retrace only at a park slot (and at sweep_start, where the multiplexer is
not read); the equivalence checks prove it. Four nets of release 1.1 were
near the slew limit and took one load each at most: the write of CONTROL,
whose copy two spare inverters make in the group, cycle_count[14], taken
from its flop's QN, and the scan enable, where the spare AOI21 adds one pin
where an inverter and the multiplexer would have added two.

Sign-off (runs 84, 85 and 89)
-----------------------------

Runs 84 and 85 signed off the patch of try g. Run 84 is the whole sign-off
of the patched partition in the working tree:
SIGNOFF PASS, 30 checks, with ``[frozen]`` holding every cell, its place
and size, fill and taps, the pins and ports and every layer from V5 up
(cells added, removed, resized and moved 0; nets rerouted 36). Setup is
+19.4 ps at SS and hold +11.5 ps at FF, as in release 1.1, and sign-off's
equiv (patched netlist against the new RTL's synthesized one) and rtl
(against the new RTL) pass.

Run 85 is the whole sign-off of the top on run 84's views. Every check
passed but ``frozen``, which stopped at once: "frozen.start is the final
layout itself". The top's final DEF is release 1.1's, copied from the
rebuilt base, so start and final are equal byte for byte, which is what
release 1.2 asks of the top. An .odb start written by the layout tool is
refused for its schema (0.139 against sign-off's 0.129). A probe with a
copy of the start that differs by one comment line ran the check and
passed its five items (netlist, placement, base layers, pins, ports); we
do not use that copy, since it would only work round the check's guard.
The row stands in signoff/pending with a reason that starts with
``tool:``, and ``make check-top-unchanged`` stands in for it: it compares
the top's final DEF, layout netlist and synthesized netlist with release
1.1's by SHA-256, and ``make check-top-unchanged-fault`` shows it fail on a
DEF with one cell moved by one database unit.

Run 89 is the whole sign-off of the held routing's first layout in the
working tree, before its scratch session gave the old wires to the branch
nets as their own: SIGNOFF PASS, 30 checks, ``[frozen]`` now holding V3,
M4, V4 and M5 too (21 items; nets rerouted 33), drc and lvs passed, setup
+19.4 ps at SS and hold +11.8 ps at FF. The release's layout (run 90) is
that of the scripts as committed, whose routes differ in a few nets.

The top's frozen check was tried again in runs 88 and 90 with sign-off
1.6d, on a replaced machine: it stops as before.

Our own equivalence check of the patched partition first ran against the
new RTL's reference, with the new synthesis's hints and with release 1.1's,
with the reset named and with the spare flop renamed to the RTL register:
each ended INCONCLUSIVE after 10 to 30 minutes with about 865 registers of
the reference without partner, since the layout's registers follow release
1.1's synthesis. It now proves the patched netlist against the new RTL's
synthesized netlist in about a minute, after proving that netlist against
the RTL (``make equiv-final-channel``); ``make equiv-patch-fault`` shows it
refuse a copy whose idle select takes the park register in place of
cycle_count[14] (NOT-EQUIVALENT).

Release runs (runs 86 to 91)
----------------------------

Run 86 is ``make signoff`` on a clean checkout of d9b016d, the patch of try
g: SIGNOFF PASS for the partition (29 checks), SIGNOFF OPEN for the top on
the frozen row alone, every own check passed, 4 and 26 chains shifted, and
the hand-off of 25 files written; run 87, ``signoff run --release`` on its
tree, passed the partition (30 checks) and failed the top on the frozen
row alone. Run 88 is ``make signoff`` at a645f87 on a replaced machine (55
minutes): release 1.1's rebuild gave the digests above again, and every
figure and verdict of run 86 came back.

Run 90 is ``make signoff`` on a clean checkout of 2a55de9, the held
routing, eight cores, 41 minutes with release 1.1's rebuild: SIGNOFF PASS
for the partition (29 checks, frozen's 21 items among them), SIGNOFF OPEN
for the top on the frozen row alone, every own check passed, 4 and 26
chains shifted, and the hand-off of 25 files written
(runs/make_signoff.txt, runs/reports).

================================  ======================  ======================
figure                            release 1.1 (run 80)    release 1.2 (run 90)
================================  ======================  ======================
partition setup SS / hold FF      +19.4 / +11.5 ps        +19.4 / +11.8 ps
top setup SS / hold FF            +14.2 / +9.2 ps         +14.2 / +9.2 ps
flat setup SS / hold FF           +11.0 / +9.1 ps         +11.0 / +9.1 ps
DAC and sweep outputs, flat       +27.1 / +35.0 ps        +27.1 / +35.0 ps
clock insertion / skew            582.3 / 41.4 ps         582.3 / 41.4 ps
worst clock pin, partition / top  41.5 / 36.6 ps          41.5 / 36.6 ps
power, partition / all            45.4 / 281.2 mW         45.4 / 281.2 mW
IR drop                           0.306% + 2.324%         0.306% + 2.324%
partition synthesized cells       36,938                  36,719
scan chain 3 of the partition     1,977 flops             1,978 flops
spare cells used, partition       0                       17 of 520
partition masks changed           \-                      M1, M2, M3, V1, V2
================================  ======================  ======================

The patch of run 90 changes 33 nets: 294.7 um of wire added (169.9 um of
M2, 124.8 um of M3) and 10.6 um removed (5.8 and 4.8 um); M1 changes only
in the via landings on pins (67 added, 40 gone). The clock leaf
``clk_leaf_east2_3_out`` grew from 20.7 to 35.9 um. In the layout tool at
SS the partition's worst path keeps +13.8 ps, as in release 1.1, no net
breaks its slew or load limit, and the setup paths through the patch's
nets keep at least 22.5 ps (the read-back into ``rdata[2]``), then 30.1 ps
(into the new flop) and 98.7 ps (the code register, through its select)
(``reports/13_final_patch_paths.txt`` in the partition's build; try g:
21.2, 35.4 and 110.9 ps). Against run 86 the
partition's hold at FF rose from +11.5 to +11.8 ps; every other figure
that sign-off reads is unchanged to 0.1 ps.

Run 91 is ``signoff run --release`` of both levels on run 90's tree
(``--out build/release_run/NAME``). The
partition passed (30 checks). The top failed on the frozen row alone,
since a release run allows nothing open; its other 30 checks passed
(runs/reports).

Not done or not shown
---------------------

- The top has no sign-off of its own ``[frozen]`` check (above), and its
  ``--release`` run fails on it.
- The frozen check of the partition printed nothing for the new
  register's clock sink, since the kept items do not include the clock
  tree, so ``[frozen]`` has no ``except``.
- The list of altered next states rests on random vectors; the patch
  itself is proved by equivalence.
- M1 and V1 change wherever a pin gains or loses a landing, so a metal-only
  patch here changes at least M1, V1 and M2; the held routing adds V2 and
  M3. Its scratch session lets the router reach an old net only at a pin,
  so a branch runs from a pin and not from the nearest point of the old
  wire: the old nets grew by 114.1 um against try g's 100.9 um, and the
  whole patch by 284.1 um of net wire against 266.2 um.
