# Version 3 in spare cells: IRQ_STATUS.seg_sat, IRQ_ENABLE[5], irq over bits 5 to 0 and ID version 3
# (specification, section Spare cells and metal changes). Nets of the base are named by their function over
# registers (R), buses (EQ) and pins (P); scripts/eco_patch.py finds the nearest net of each function.
# Gates take their spares in the order below, so the register read, which has the least slack, comes first.
# The core reset takes every status bit to 0 whatever the access, so access leaves the reset out, as in the base.

domain clk

# nets of the base
signal running = R('u_core_reset.stage2')
signal reset = ~running
signal access = R('u_apb_bridge.u_req_sync.q') & ~R('u_apb_bridge.req_last')
signal write_status = access & R('u_apb_bridge.reg_write') & EQ('u_apb_bridge.reg_addr', 2, 11, 0x003)
signal write_select_status = R('u_apb_bridge.reg_write') & EQ('u_apb_bridge.reg_addr', 2, 11, 0x003)
signal keep_status = ~write_status else NAND2x1 A=access B=write_select_status
signal wdata5_n = ~R('u_apb_bridge.reg_wdata[5]')
signal seg_done_n = ~R('u_sym_egress.segment_done')
# Where segment_done has no net of true polarity, an inverter takes the flop's inverted output. The flop also
# starts the segment counter's carry, the slowest path of its cone, so the inverter sits next to it.
signal seg_done = R('u_sym_egress.segment_done') else INVx2 A=seg_done_n near=u_sym_egress.segment_done
signal select_enable = EQ('u_apb_bridge.reg_addr', 2, 11, 0x004)
signal select_enable_n = ~select_enable
signal select_status = EQ('u_apb_bridge.reg_addr', 2, 11, 0x003)
signal select_status_n = ~select_status
signal sat_n0 = ~R('u_sym_egress.sat_count[0]')
signal sat_n1 = ~R('u_sym_egress.sat_count[1]')
signal sat_n2 = ~R('u_sym_egress.sat_count[2]')
signal sat_n3 = ~R('u_sym_egress.sat_count[3]')
signal sat_n4 = ~R('u_sym_egress.sat_count[4]')
signal sat_n5 = ~R('u_sym_egress.sat_count[5]')
signal sat_n6 = ~R('u_sym_egress.sat_count[6]')
signal sat_n7 = ~R('u_sym_egress.sat_count[7]')
signal sat_n8 = ~R('u_sym_egress.sat_count[8]')
signal sat_n9 = ~R('u_sym_egress.sat_count[9]')
signal sat_n10 = ~R('u_sym_egress.sat_count[10]')
signal sat_n11 = ~R('u_sym_egress.sat_count[11]')
signal sat_n12 = ~R('u_sym_egress.sat_count[12]')

# read data bit 0: ID version 3
# Each term joins the cone of its register where the resynthesized function results with the most slack. The
# register read has the least slack of all, so its gates count four times in the choice of spares.
signal read_id_n = ~(~R('u_apb_bridge.reg_write') & EQ('u_apb_bridge.reg_addr', 2, 11, 0x000))
# The cone ends with the read, so either the address alone or the read of it serves.
signal select_id_n = ~EQ('u_apb_bridge.reg_addr', 2, 11, 0x000) else read_id_n
point read0_point u_apb_bridge.read_hold[0]/D and select_id_n
gate read0_join_n NAND2x1 A=read0_point B=select_id_n weight=4
gate read0_join INVx2 A=read0_join_n weight=4
cut u_apb_bridge.read_hold[0]/D read0_point read0_join

# read data bit 5: the status and enable terms, without the read, which the cone already holds
gate read5_term OAI22x1 A1=select_status_n A2=seg_sat_n B1=select_enable_n B2=enable5_n weight=4
point read5_point u_apb_bridge.read_hold[5]/D and ~read5_term
gate read5_point_n INVx2 A=read5_point weight=4
gate read5_join NOR2x1 A=read5_point_n B=read5_term weight=4
cut u_apb_bridge.read_hold[5]/D read5_point read5_join

# irq over bits 5 to 0
gate irq5 NOR2x1 A=seg_sat_n B=enable5_n
point irq_point u_sequencer.core_irq/D or irq5
gate irq_join_n NOR2x1 A=irq_point B=irq5
gate irq_join INVx2 A=irq_join_n
cut u_sequencer.core_irq/D irq_point irq_join

# IRQ_ENABLE bit 5, on the configuration registers' clock gate
flop enable5_n u_sequencer.irq_enable[5] D=enable5_next clock=u_sequencer.u_config_gate.u_icg near=u_sequencer.irq_enable[4]
gate enable5_next_n AO22x1 A1=select_enable_n A2=enable5_n B1=select_enable B2=wdata5_n
gate enable5_next NOR2x1 A=enable5_next_n B=reset

# seg_sat status: set with seg_done when SAT_COUNT is not 0, cleared by a write of 1, reset
gate seg_sat_event_n OAI21x1 A1=sat_any07 A2=sat_any812 B=seg_done
flop seg_sat_n u_sequencer.irq_status[5] D=seg_sat_next clock=clk near=u_sequencer.irq_status[4]
gate seg_sat INVx2 A=seg_sat_n
gate seg_sat_hold_n OAI21x1 A1=wdata5_n A2=keep_status B=seg_sat
gate seg_sat_next AOI21x1 A1=seg_sat_event_n A2=seg_sat_hold_n B=reset

# SAT_COUNT not 0
gate sat_any01 NAND2x1 A=sat_n0 B=sat_n1
gate sat_any23 NAND2x1 A=sat_n2 B=sat_n3
gate sat_any45 NAND2x1 A=sat_n4 B=sat_n5
gate sat_any67 NAND2x1 A=sat_n6 B=sat_n7
gate sat_any89 NAND2x1 A=sat_n8 B=sat_n9
gate sat_any1011 NAND2x1 A=sat_n10 B=sat_n11
gate sat_none03 NOR2x1 A=sat_any01 B=sat_any23
gate sat_none47 NOR2x1 A=sat_any45 B=sat_any67
gate sat_none811 NOR2x1 A=sat_any89 B=sat_any1011
gate sat_any07 NAND2x1 A=sat_none03 B=sat_none47
gate sat_any812 NAND2x1 A=sat_none811 B=sat_n12
