# Release 1.3 by metal alone: CONTROL[1] MARGIN_CLEAR and ID[23:16] REVISION = 0x13, from the spare
# clusters b1 and d1r0, which lie nearest to the register port's logic in both outlines. The same
# edits apply to the base and the revised layout. Net names in comments follow rtl/vd_axi_regs.sv.
#
#   _024615_  hit_control            _024630_ to _024632_, _024634_ to _024637_  decoder_selected[1..7]
#   _023546_  write_data[1]          _024593_            not hit_core
#   _024617_  read OKAY and hit_core _024620_            read OKAY and hit_id
#   _015540_, _015541_, _015544_     read_capture[16], [17], [20]

# command_valid: a WRITE_TAKE of CONTROL with bit 1 set sends a command, as a core-register write does.
# The term's AO32 takes hit_core | (hit_control & write_data[1]) in place of hit_core, built as two
# NANDs with the inverted hit_core that the decode already has.
release spare_b1_nand2_0 A
release spare_b1_nand2_0 B
release spare_b1_nand2_1 A
release spare_b1_nand2_1 B
connect spare_b1_nand2_0 A _024615_
connect spare_b1_nand2_0 B _023546_
connect spare_b1_nand2_0 Y eco13_margin_clear_all_n
connect spare_b1_nand2_1 A eco13_margin_clear_all_n
connect spare_b1_nand2_1 B _024593_
connect spare_b1_nand2_1 Y eco13_command_hit
cut _077962_ B2
connect _077962_ B2 eco13_command_hit

# command_mask: CONTROL selects every decoder, so decoder_selected[k] | hit_control replaces
# decoder_selected[k] in the load term of mask bits 1 to 7 (bit 0 is already selected at CONTROL's
# address). The two are never both set, so an XOR serves as the OR, and an XNOR with the inverted select.
release spare_b1_nor2_0 A
release spare_b1_nor2_0 B
connect spare_b1_nor2_0 A _024615_
connect spare_b1_nor2_0 B _024615_
connect spare_b1_nor2_0 Y eco13_hit_control_n
release spare_b1_buffer_0 A
connect spare_b1_buffer_0 A _024615_
connect spare_b1_buffer_0 Y eco13_hit_control_d1r0

# mask bit 1
release spare_b1_xor2_0 A
release spare_b1_xor2_0 B
connect spare_b1_xor2_0 A _024630_
connect spare_b1_xor2_0 B _024615_
connect spare_b1_xor2_0 Y eco13_mask_select_1
cut _077786_ A3
connect _077786_ A3 eco13_mask_select_1

# mask bit 2
release spare_b1_xnor2_0 A
release spare_b1_xnor2_0 B
connect spare_b1_xnor2_0 A _024631_
connect spare_b1_xnor2_0 B eco13_hit_control_n
connect spare_b1_xnor2_0 Y eco13_mask_select_2
cut _077788_ A2
cut _077788_ A3
connect _077788_ A2 eco13_mask_select_2
connect _077788_ A3 eco13_mask_select_2

# mask bit 3
release spare_d1r0_xor2_0 A
release spare_d1r0_xor2_0 B
connect spare_d1r0_xor2_0 A _024632_
connect spare_d1r0_xor2_0 B eco13_hit_control_d1r0
connect spare_d1r0_xor2_0 Y eco13_mask_select_3
cut _077789_ A2
cut _077789_ A3
connect _077789_ A2 eco13_mask_select_3
connect _077789_ A3 eco13_mask_select_3

# mask bit 4
release spare_d1r0_ao22_0 A1
release spare_d1r0_ao22_0 A2
release spare_d1r0_ao22_0 B1
release spare_d1r0_ao22_0 B2
connect spare_d1r0_ao22_0 A1 _024634_
connect spare_d1r0_ao22_0 A2 _024634_
connect spare_d1r0_ao22_0 B1 eco13_hit_control_d1r0
connect spare_d1r0_ao22_0 B2 eco13_hit_control_d1r0
connect spare_d1r0_ao22_0 Y eco13_mask_select_4
cut _077790_ A2
cut _077790_ A3
connect _077790_ A2 eco13_mask_select_4
connect _077790_ A3 eco13_mask_select_4

# mask bit 5
release spare_d1r0_nor2_0 A
release spare_d1r0_nor2_0 B
release spare_d1r0_inverter_0 A
connect spare_d1r0_nor2_0 A _024635_
connect spare_d1r0_nor2_0 B eco13_hit_control_d1r0
connect spare_d1r0_nor2_0 Y eco13_mask_select_5_n
connect spare_d1r0_inverter_0 A eco13_mask_select_5_n
connect spare_d1r0_inverter_0 Y eco13_mask_select_5
cut _077791_ A2
cut _077791_ A3
connect _077791_ A2 eco13_mask_select_5
connect _077791_ A3 eco13_mask_select_5

# mask bit 6
release spare_d1r0_nor2_1 A
release spare_d1r0_nor2_1 B
release spare_d1r0_inverter_1 A
connect spare_d1r0_nor2_1 A _024636_
connect spare_d1r0_nor2_1 B eco13_hit_control_d1r0
connect spare_d1r0_nor2_1 Y eco13_mask_select_6_n
connect spare_d1r0_inverter_1 A eco13_mask_select_6_n
connect spare_d1r0_inverter_1 Y eco13_mask_select_6
cut _077792_ A2
cut _077792_ A3
connect _077792_ A2 eco13_mask_select_6
connect _077792_ A3 eco13_mask_select_6

# mask bit 7, with the select inverted once more in d1r0
release spare_d1r0_nand2_0 A
release spare_d1r0_nand2_0 B
release spare_d1r0_xnor2_0 A
release spare_d1r0_xnor2_0 B
connect spare_d1r0_nand2_0 A eco13_hit_control_d1r0
connect spare_d1r0_nand2_0 B eco13_hit_control_d1r0
connect spare_d1r0_nand2_0 Y eco13_hit_control_d1r0_n
connect spare_d1r0_xnor2_0 A _024637_
connect spare_d1r0_xnor2_0 B eco13_hit_control_d1r0_n
connect spare_d1r0_xnor2_0 Y eco13_mask_select_7
cut _077793_ A2
cut _077793_ A3
connect _077793_ A2 eco13_mask_select_7
connect _077793_ A3 eco13_mask_select_7

# read_data[16], [17], [20]: at READ_CAPTURE of an ID read the bit loads 1. The capture term of each
# AO32 takes (read_capture & OKAY & hit_core) | (OKAY & hit_id) on both of its inputs A1 and A2.
release spare_b1_ao22_0 A1
release spare_b1_ao22_0 A2
release spare_b1_ao22_0 B1
release spare_b1_ao22_0 B2
connect spare_b1_ao22_0 A1 _015544_
connect spare_b1_ao22_0 A2 _024617_
connect spare_b1_ao22_0 B1 _024620_
connect spare_b1_ao22_0 B2 _024620_
connect spare_b1_ao22_0 Y eco13_read_value_20
cut _080861_ A1
cut _080861_ A2
connect _080861_ A1 eco13_read_value_20
connect _080861_ A2 eco13_read_value_20

release spare_b1_aoi21_0 A1
release spare_b1_aoi21_0 A2
release spare_b1_aoi21_0 B
release spare_b1_inverter_0 A
connect spare_b1_aoi21_0 A1 _015541_
connect spare_b1_aoi21_0 A2 _024617_
connect spare_b1_aoi21_0 B _024620_
connect spare_b1_aoi21_0 Y eco13_read_value_17_n
connect spare_b1_inverter_0 A eco13_read_value_17_n
connect spare_b1_inverter_0 Y eco13_read_value_17
cut _080858_ A1
cut _080858_ A2
connect _080858_ A1 eco13_read_value_17
connect _080858_ A2 eco13_read_value_17

release spare_b1_aoi22_0 A1
release spare_b1_aoi22_0 A2
release spare_b1_aoi22_0 B1
release spare_b1_aoi22_0 B2
release spare_b1_inverter_1 A
connect spare_b1_aoi22_0 A1 _015540_
connect spare_b1_aoi22_0 A2 _024617_
connect spare_b1_aoi22_0 B1 _024620_
connect spare_b1_aoi22_0 B2 _024620_
connect spare_b1_aoi22_0 Y eco13_read_value_16_n
connect spare_b1_inverter_1 A eco13_read_value_16_n
connect spare_b1_inverter_1 Y eco13_read_value_16
cut _080857_ A1
cut _080857_ A2
connect _080857_ A1 eco13_read_value_16
connect _080857_ A2 eco13_read_value_16
