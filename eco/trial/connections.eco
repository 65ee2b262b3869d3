# Trial ECO on release 1.2: revision field 2 and a sticky core-reset flag in RING_STATUS bit 2

# Raise the revision field from 1 to 2
# Bit 0 moves from its high tie to its low tie, and bit 1 from its low tie to
# its high tie. Each bit's wire reaches both ties of its pair on M2, and the
# flip moves its one via of V1 onto the other tie. The tie that stops driving
# the bit takes its partner's own net, so that each tie keeps an output net
# as in the release.
flip u_ring_node.g_revision[0].u_revision_cell
flip u_ring_node.g_revision[1].u_revision_cell

# Build the flag from island 29, beside the ring node
# spare_29_flop_0 on ring_clk holds the flag inverted. Its next state is
# (answer_core_reset | flag & !clear) & !reset, where clear is a read of
# RING_STATUS (answer_local & ring_address[0] & !ring_write). The nets taken
# from the design are those of the synthesized netlist:
#   _033724_  !answer_local
#   _006842_  !ring_address[0], QN of its register
#   _001797_  !ring_write, QN of its register
#   _033731_  answer_core_reset
#   _033732_  !(answer_core | answer_core_reset)
#   _033716_  !capture
#   _033618_  !reset of the ring node
#   _017596_  next state of ring_write_data[2]
net eco_ring_status_select
net eco_ring_status_read_n
net eco_core_reset_seen_n
net eco_core_reset_seen
net eco_core_reset_seen_hold
net eco_core_reset_seen_next
net eco_core_reset_seen_read
net eco_ring_status_answer_n
net eco_ring_status_answer
net eco_ring_write_data_2_next

# Decode a read of RING_STATUS
disconnect spare_29_nor2_0 A
disconnect spare_29_nor2_0 B
connect spare_29_nor2_0 A _033724_
connect spare_29_nor2_0 B _006842_
connect spare_29_nor2_0 Y eco_ring_status_select
disconnect spare_29_nand2_0 A
disconnect spare_29_nand2_0 B
connect spare_29_nand2_0 A eco_ring_status_select
connect spare_29_nand2_0 B _001797_
connect spare_29_nand2_0 Y eco_ring_status_read_n

# Hold the flag until it is read, set it on a core-reset answer, clear it in reset
disconnect spare_29_inv_0 A
connect spare_29_inv_0 A eco_core_reset_seen_n
connect spare_29_inv_0 Y eco_core_reset_seen
disconnect spare_29_ao21_1 A1
disconnect spare_29_ao21_1 A2
connect spare_29_ao21_1 A1 eco_core_reset_seen
connect spare_29_ao21_1 A2 eco_ring_status_read_n
connect spare_29_ao21_1 Y eco_core_reset_seen_hold
disconnect spare_29_oa21_0 A1
disconnect spare_29_oa21_0 A2
disconnect spare_29_oa21_0 B
connect spare_29_oa21_0 A1 _033731_
connect spare_29_oa21_0 A2 eco_core_reset_seen_hold
connect spare_29_oa21_0 B _033618_
connect spare_29_oa21_0 Y eco_core_reset_seen_next
disconnect spare_29_flop_0 D
connect spare_29_flop_0 D eco_core_reset_seen_next
connect spare_29_flop_0 QN eco_core_reset_seen_n

# Answer the flag in bit 2 of a RING_STATUS read
# The release loads 0 into ring_write_data[2] on that read, so the flag is
# ORed into the register's next state. The term also carries the RTL's
# priorities (no capture, no core answer), which reachable states imply but
# the equivalence proof does not know.
disconnect spare_29_nor2_1 A
disconnect spare_29_nor2_1 B
connect spare_29_nor2_1 A eco_ring_status_read_n
connect spare_29_nor2_1 B eco_core_reset_seen_n
connect spare_29_nor2_1 Y eco_core_reset_seen_read
disconnect spare_29_nand2_1 A
disconnect spare_29_nand2_1 B
connect spare_29_nand2_1 A _033732_
connect spare_29_nand2_1 B _033716_
connect spare_29_nand2_1 Y eco_ring_status_answer_n
disconnect spare_29_inv_1 A
connect spare_29_inv_1 A eco_ring_status_answer_n
connect spare_29_inv_1 Y eco_ring_status_answer
disconnect spare_29_ao21_0 A1
disconnect spare_29_ao21_0 A2
disconnect spare_29_ao21_0 B
connect spare_29_ao21_0 A1 eco_core_reset_seen_read
connect spare_29_ao21_0 A2 eco_ring_status_answer
connect spare_29_ao21_0 B _017596_
connect spare_29_ao21_0 Y eco_ring_write_data_2_next
disconnect u_ring_node.ring_write_data[2]$_DFFE_PP_ D
connect u_ring_node.ring_write_data[2]$_DFFE_PP_ D eco_ring_write_data_2_next
