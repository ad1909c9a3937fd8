# ============================================================================
# eco2_patch.tcl    Change 3 on release 1.3's spare cells
# ============================================================================

# Each line moves one pin. Nets named eco2_* are new, the rest are release
# 1.3's. The spares are the ctrl cluster's, at (277.56, 7.56) um, clocked
# by the ungated leaf clknet_leaf_18_core_clk.

# DONE
eco_net eco2_done_n
eco_net eco2_done_next
eco_connect spare_ctrl_flop_0 QN eco2_done_n
eco_connect spare_ctrl_flop_0 D  eco2_done_next

# DONE's set term: PLAYING clears, ARM is set and no underrun
# _001205_ is u_play.playing's QN, _047510_ its D (playing_now with reset),
# _001082_ u_ctrl.arm's QN and _001207_ u_play.underrun's QN.
eco_net eco2_underrun
eco_net eco2_armed
eco_net eco2_playing_ends
eco_net eco2_set_n
eco_connect spare_ctrl_inv_0   A  _001207_
eco_connect spare_ctrl_inv_0   Y  eco2_underrun
eco_connect spare_ctrl_nor2_0  A  _001082_
eco_connect spare_ctrl_nor2_0  B  eco2_underrun
eco_connect spare_ctrl_nor2_0  Y  eco2_armed
eco_connect spare_ctrl_nor2_1  A  _001205_
eco_connect spare_ctrl_nor2_1  B  _047510_
eco_connect spare_ctrl_nor2_1  Y  eco2_playing_ends
eco_connect spare_ctrl_nand2_0 A  eco2_playing_ends
eco_connect spare_ctrl_nand2_0 B  eco2_armed
eco_connect spare_ctrl_nand2_0 Y  eco2_set_n

# DONE's hold term, set and core reset
eco_net eco2_done_or_set
eco_net eco2_hold_n
eco_connect spare_ctrl_nand2_1 A  eco2_done_n
eco_connect spare_ctrl_nand2_1 B  eco2_set_n
eco_connect spare_ctrl_nand2_1 Y  eco2_done_or_set
eco_connect spare_ctrl_nand2_2 A  net6516
eco_connect spare_ctrl_nand2_2 B  eco2_done_or_set
eco_connect spare_ctrl_nand2_2 Y  eco2_hold_n

# DONE's clear by a committed write of 1 to ERRORS bit 4, last in D
# The commit's AND3 (_048007_) is 21 ps too slow for the core clock's half
# of the control cycle, so its inputs are taken apart: net6175 is the write
# commit and _031001_ and _031384_ the ERRORS address. Write data bit 4
# comes 120 um from the INVx2 at (155.79, 8.91) um (_022174_), since the
# register's own QN broke the slew limit on that wire. The OAI21 with its A
# pins joined is a NAND2.
eco_net eco2_errors_address_n
eco_net eco2_write_data_n
eco_net eco2_write_clear
eco_connect spare_ctrl_oai21_1 A1 _031001_
eco_connect spare_ctrl_oai21_1 A2 _031001_
eco_connect spare_ctrl_oai21_1 B  _031384_
eco_connect spare_ctrl_oai21_1 Y  eco2_errors_address_n
eco_connect spare_ctrl_inv_1   A  _022174_
eco_connect spare_ctrl_inv_1   Y  eco2_write_data_n
eco_connect spare_ctrl_nor2_2  A  eco2_errors_address_n
eco_connect spare_ctrl_nor2_2  B  eco2_write_data_n
eco_connect spare_ctrl_nor2_2  Y  eco2_write_clear
eco_connect spare_ctrl_aoi21_0 A1 net6175
eco_connect spare_ctrl_aoi21_0 A2 eco2_write_clear
eco_connect spare_ctrl_aoi21_0 B  eco2_hold_n
eco_connect spare_ctrl_aoi21_0 Y  eco2_done_next

# Read data bit 4: ERRORS selected and DONE
# _031232_ is the complement of the ERRORS select, _047488_ the complement
# of the OR3 input _047489_ of bit 4's multiplexer.
eco_net eco2_read_done
eco_connect spare_ctrl_oai21_0 A1 _031232_
eco_connect spare_ctrl_oai21_0 A2 eco2_done_n
eco_connect spare_ctrl_oai21_0 B  _047488_
eco_connect spare_ctrl_oai21_0 Y  eco2_read_done
eco_connect _087619_           A  eco2_read_done

# ID revision 2: bit 1 takes the ID select, bit 0 drops it
# _031234_ is the ID select. The AO22 is an OR of its two input pairs.
eco_net eco2_read_id
eco_connect spare_ctrl_mux2_0  A1 _038324_
eco_connect spare_ctrl_mux2_0  A2 _038324_
eco_connect spare_ctrl_mux2_0  B1 _031234_
eco_connect spare_ctrl_mux2_0  B2 _031234_
eco_connect spare_ctrl_mux2_0  Y  eco2_read_id
eco_connect _087607_           B  eco2_read_id
eco_connect _087605_           E  _039380_

# Scan: DONE joins chain 14 between u_status.error_count[16] and [24]
eco_connect spare_ctrl_flop_0 SI _000647_
eco_connect spare_ctrl_flop_0 SE net329
eco_connect u_status.error_count\[24\]\$_DFFE_PP_ SI eco2_done_n

# The chain report takes the spare flop after the flop whose QN it shifts
set chain_inserts [list spare_ctrl_flop_0 {u_status.error_count\[16\]$_DFFE_PP_}]
