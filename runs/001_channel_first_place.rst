Run 1: first placement of the partition
=======================================

RTL at f74a566 with LANES = 6, synthesized to 56,081 cells (13,168 um2 with
the SRAMs), placed on a 114.48 by 228.96 um outline at 63.8% with 7,595
scan flops in four chains. The flow took about a minute from netlist to
placed database.

The placed partition missed by 49.7 ps (TNS -14.2 ns, 794 endpoints), and
repair had pushed SLVT to 42.6% of the cells. Swapping back to LVT every
SLVT cell with more than 50 ps of slack brought it to 35.8% with WNS
unchanged; a threshold of 25 ps reached 30% but WNS fell to -79 ps.

The worst paths were spread over every unit, each a single stage of
arithmetic too deep for the period with the grade:

==================  =======  =====  ==========================================
unit                slack    depth  path
==================  =======  =====  ==========================================
comp_filter         -49.7    24     pair coefficient to product, 17x16
cic_decimator       -44.7    32     integrator 0 to integrator 1 state
nco_mixer           -44.4    25     magnitude to mixer output
lsq_fit             -43.9    31     sum to the closing product
update_lanes        -43.6    33     taps to the lane's tap difference
cordic_phase        -39.3    23     two iterations a cycle
phase_unwrap        -32.1    30     unwrap accumulator
==================  =======  =====  ==========================================

A 16x17 product alone takes 600 to 650 ps at SS with the grade, so our rule
of one multiply between registers was too loose. Fix: the lanes, which hold
95 of the 200 worst endpoints, shrink with the lane count (run 2), and the
other units get one more pipeline stage where the latency budgets allow.
