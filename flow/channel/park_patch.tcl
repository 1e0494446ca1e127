# Release 1.2: the retrace park (CONTROL bit 2) on release 1.1's partition
#
# Each patch_gate line is one gate of the change, in spare-cell functions:
# its name, the spare function, the net it drives and its inputs as pin and
# net. A net that is not in release 1.1's netlist is made by the patch. The
# gate takes the free spare of its function nearest to the instances under
# "near". patch_rewire moves one pin of a release 1.1 cell to another net.
# Net and cell names are those of the routed release 1.1 netlist; what each
# stands for is noted beside it, as read from that netlist.

# CONTROL bit 2: the register and its next state
#   _30072_  write of CONTROL (the B2 term of control_hold's next state);
#            the net is near its slew limit, so it takes one inverter here,
#            and a second one makes the write again
#   net4154  rst_n_r, the synchronous reset, high when not in reset
#   net3333  cfg_wdata_r[2] & rst_n_r
# park_n is the flop's QN, the complement of retrace_park. A pin left out of
# a gate's inputs stays on the group's tie cell (low).
# The flop sits by the player, whose select path is the tightest, and two
# strong buffers take its value to the chain and to the registers' side.
patch_gate park_reg    flop  park_n      {D park_d} {_42719_}
patch_gate park_far    buf   park_n_far  {A park_n} {park_reg}
patch_gate park_regs   buf   park_n_regs {A park_n_far} {park_reg u_regs.control_hold$_SDFFE_PP0P_}
patch_gate park_keep   nor   park_keep   {A park_n_regs B park_write} {u_regs.control_hold$_SDFFE_PP0P_}
patch_gate park_next   ao    park_next   {A1 park_keep A2 net4154 B1 net3333 B2 park_write} {u_regs.control_hold$_SDFFE_PP0P_}
patch_gate park_write_n inv  park_write_n {A _30072_} {park_keep park_next}
patch_gate park_write  inv   park_write  {A park_write_n} {park_keep park_next}
patch_gate park_next_far buf park_next_far {A park_next} {park_next}

# Scan multiplexer in front of the flop: scan_en selects the chain. Its
# inverter is the group's AOI21 with A1 and A2 left low, since the player's
# gates below take both of the group's inverters.
patch_gate park_scan_en_n aoi park_scan_en_n {B @scan_enable} {park_reg}
patch_gate park_mux    ao    park_d      {A1 @scan_enable A2 @scan_input B1 park_scan_en_n B2 park_next_far} {park_reg}

# Read-back in cfg_rdata bit 2
#   _10243_, _10169_  cfg_addr_r[1:0] and cfg_addr_r[4:2] not zero
#   _10721_  the old ~register_value[2], which the inverter _43058_ gave
#            to B1 of _43069_, the AO22 in front of rdata[2]
# The group by the registers has one gate of each function: the NOR2 of the
# address is its AOI21 with A1 and A2 joined, and the inverter after it its
# NAND2 with both inputs joined. The last gate takes _43058_'s place on the
# read path, and _43058_ is left as a spare: input on the group's tie cell,
# output open.
patch_gate park_select aoi   park_select {A1 _10243_ A2 _10243_ B _10169_} {_43069_}
patch_gate park_other  nand  park_other  {A park_select B park_select} {_43069_}
patch_gate park_read   oai   park_read   {A1 park_other A2 park_n_regs B _10721_} {_43069_}
patch_rewire _43069_ B1 park_read
patch_rewire _43058_ A spare_026_low
patch_disconnect _43058_ Y

# Player: retrace slots strobe, and load IDLE_CODE
#   _42719_  load_slot, an AND5 whose E input is ~sweep_cycle[14]; with E on
#            ~sweep_cycle[14] | retrace_park it gives load_slot | park_slot,
#            which enables the code register's clock gate and sets load
#   _05228_  ~cycle_count[14], the flop's QN; an inverter by the player
#            gives cycle_count[14]
#   _08922_  ~active_complete; _08923_ active_complete
# The code register's multiplexer takes active_complete & ~cycle_count[14]
# in place of active_complete, so it offers IDLE_CODE all through the
# retrace. The register takes it only when its clock gate opens, which in
# the retrace with a complete buffer is at a park slot alone, and in the
# cycle of sweep_start, when sweep_cycle reads 0, the gate stays shut as
# before. The load register and the clock gate keep active_complete.
patch_gate park_retrace inv   park_retrace {A _05228_} {_42719_}
patch_gate park_slot_open nand park_slot_open {A park_retrace B park_n} {_42719_}
patch_rewire _42719_ E park_slot_open
patch_gate park_play   nor   park_play   {A _08922_ B park_retrace} {_43495_ _44481_ _43493_ _44480_}
patch_gate park_idle   inv   park_idle   {A park_play} {_43493_ _44480_}
patch_rewire _43495_ B park_play
patch_rewire _44481_ B park_play
patch_rewire _43493_ B park_idle
patch_rewire _44480_ C park_idle

# Clock and scan chain of the new register: its clock pin goes on the
# nearest leaf of clk, and it enters the chain in front of the nearest scan
# flop on that leaf, which takes its value through the buffer
patch_clock park_reg
patch_chain park_reg park_n_far

# Next states that the change alters, as the comparison of the new RTL's
# netlist with release 1.1's must find them. A netlist from synthesis ties
# scan_out low, so those ports differ too.
patch_changes new {u_regs.control_park$_SDFFE_PP0P_}
patch_changes register {u_regs.rdata[2]$_SDFF_PP0_ u_waveform_player.code[*]$_SDFFE_PP0P_ u_waveform_player.load$_SDFF_PP0_}
patch_changes output {scan_out[*]}

# Held routing puts the new wires on M2 and M3 alone. There the read-back's
# input from the AND5 _42898_ (12.9 um) and park_play from the spare NOR2
# (12.5 um) came 1.7 to 2.4 ps over the 70 ps slew limit at SS, with 10 to
# 12% more wire capacitance per um than routes of the same nets partly on M4
# and M5. Both keep twice the least spacing from other wires while they are
# routed (record 016).
patch_spaced {_10721_ park_play}
