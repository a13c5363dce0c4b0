# Revision 2 of the top in spare cells: OVERFILL in STATUS bit 3, and ID 0x45535502.
# A net of the base layout is named by the pin of a register or clock gate that it reaches, as
# @INSTANCE/PIN, and read before any pin is rewired. Other nets are the change's own. Cells are
# listed from inputs to outputs, each as name, cell and pin-to-net pairs.

# load stage: a written beat at node 2,047 fills the window
set fill_cells {
    pointer_01 NOR2x1_ASAP7_75t_R {A {@u_load_stage.load_pointer[0]$_DFF_P_/QN} B {@u_load_stage.load_pointer[1]$_DFF_P_/QN} Y pointer_01}
    pointer_23 NOR2x1_ASAP7_75t_R {A {@u_load_stage.load_pointer[2]$_DFF_P_/QN} B {@u_load_stage.load_pointer[3]$_DFF_P_/QN} Y pointer_23}
    pointer_45 NOR2x1_ASAP7_75t_R {A {@u_load_stage.load_pointer[4]$_DFF_P_/QN} B {@u_load_stage.load_pointer[5]$_DFF_P_/QN} Y pointer_45}
    pointer_67 NOR2x1_ASAP7_75t_R {A {@u_load_stage.load_pointer[6]$_DFF_P_/QN} B {@u_load_stage.load_pointer[7]$_DFF_P_/QN} Y pointer_67}
    pointer_89 NOR2x1_ASAP7_75t_R {A {@u_load_stage.load_pointer[8]$_DFF_P_/QN} B {@u_load_stage.load_pointer[9]$_DFF_P_/QN} Y pointer_89}
    pointer_10_written NOR2x1_ASAP7_75t_R {A {@u_load_stage.load_pointer[10]$_DFF_P_/QN} B {@u_load_stage.wr_valid$_SDFF_PP0_/QN} Y pointer_10_written}
    pointer_03_n NAND2x1_ASAP7_75t_R {A pointer_01 B pointer_23 Y pointer_03_n}
    pointer_47_n NAND2x1_ASAP7_75t_R {A pointer_45 B pointer_67 Y pointer_47_n}
    pointer_8_written_n NAND2x1_ASAP7_75t_R {A pointer_89 B pointer_10_written Y pointer_8_written_n}
    pointer_07 NOR2x1_ASAP7_75t_R {A pointer_03_n B pointer_47_n Y pointer_07}
    pointer_8_written INVx1_ASAP7_75t_R {A pointer_8_written_n Y pointer_8_written}
    fill_n NAND2x1_ASAP7_75t_R {A pointer_07 B pointer_8_written Y fill_n}
}

# the clear and the reset win over the fill
set window_cells {
    load_run INVx1_ASAP7_75t_R {A {@u_reset.load_rst_n$_DFF_P_/QN} Y load_run}
    kept_n NAND2x1_ASAP7_75t_R {A load_run B {@u_load_stage.pointer_clear$_DFF_P_/QN} Y kept_n}
    window_full_next AOI22x1_ASAP7_75t_R {A1 window_full_n A2 fill_n B1 kept_n B2 kept_n Y window_full_next}
    overfill NOR2x1_ASAP7_75t_R {A {@u_load_stage.wr_valid$_SDFF_PP0_/QN} B window_full_n Y overfill}
}

# register block: STATUS is address 3, cleared by a write of 1 to bit 3
set status_cells {
    write_bit3 NOR2x1_ASAP7_75t_R {A {@u_reg_front.held_write$_DFF_P_/QN} B {@u_reg_front.held_write_data[3]$_DFF_P_/QN} Y write_bit3}
    perform_write_n NAND2x1_ASAP7_75t_R {A {@u_regs.u_read_gate.u_cell/ENA} B write_bit3 Y perform_write_n}
    perform_write INVx1_ASAP7_75t_R {A perform_write_n Y perform_write}
    address_10 NOR2x1_ASAP7_75t_R {A {@u_reg_front.held_address[1]$_DFF_P_/QN} B {@u_reg_front.held_address[0]$_DFF_P_/QN} Y address_10}
    address_10_n INVx1_ASAP7_75t_R {A address_10 Y address_10_n}
    address_high NAND2x1_ASAP7_75t_R {A {@u_reg_front.held_address[3]$_DFF_P_/QN} B {@u_reg_front.held_address[2]$_DFF_P_/QN} Y address_high}
    address_status NOR2x1_ASAP7_75t_R {A address_10_n B address_high Y address_status}
    clear_overfill_n NAND2x1_ASAP7_75t_R {A perform_write B address_status Y clear_overfill_n}
    status_overfill_value INVx1_ASAP7_75t_R {A status_overfill_n Y status_overfill_value}
    status_overfill_kept_n AOI22x1_ASAP7_75t_R {A1 overfill A2 overfill B1 status_overfill_value B2 clear_overfill_n Y status_overfill_kept_n}
    status_overfill_next NOR2x1_ASAP7_75t_R {A {@u_reset.regs_rst_n$_DFF_P_/QN} B status_overfill_kept_n Y status_overfill_next}
}

# read data: STATUS bit 3, and ID bits 1 and 0
set read_cells {
    read_overfill_n NAND2x1_ASAP7_75t_R {A {@u_reg_front.held_write$_DFF_P_/QN} B status_overfill_value Y read_overfill_n}
    read_overfill INVx1_ASAP7_75t_R {A read_overfill_n Y read_overfill}
    read_status_n NAND2x1_ASAP7_75t_R {A read_overfill B address_status Y read_status_n}
    read_bit3_n INVx1_ASAP7_75t_R {A {@u_regs.core_read_data[3]$_DFF_P_/D} Y read_bit3_n}
    read_bit3 NAND2x1_ASAP7_75t_R {A read_bit3_n B read_status_n Y read_bit3}
    address_low NAND2x1_ASAP7_75t_R {A {@u_reg_front.held_address[1]$_DFF_P_/QN} B {@u_reg_front.held_address[0]$_DFF_P_/QN} Y address_low}
    address_id NOR2x1_ASAP7_75t_R {A address_high B address_low Y address_id}
    read_id_n NAND2x1_ASAP7_75t_R {A address_id B {@u_reg_front.held_write$_DFF_P_/QN} Y read_id_n}
    read_bit0_n NAND2x1_ASAP7_75t_R {A {@u_regs.core_read_data[0]$_DFF_P_/D} B read_id_n Y read_bit0_n}
    read_bit0 INVx1_ASAP7_75t_R {A read_bit0_n Y read_bit0}
    read_bit1_n INVx1_ASAP7_75t_R {A {@u_regs.core_read_data[1]$_DFF_P_/D} Y read_bit1_n}
    read_bit1 NAND2x1_ASAP7_75t_R {A read_bit1_n B read_id_n Y read_bit1}
}
# The groups only arrange the list. Each cell takes spares near the drivers of its inputs.
set eco_groups [list registers [concat $status_cells $read_cells] load [concat $fill_cells $window_cells]]

# new registers, each with the register whose clock leaf and scan enable it takes
set eco_registers {
    window_full {D window_full_next QN window_full_n} {u_load_stage.wr_valid$_SDFF_PP0_}
    status_overfill {D status_overfill_next QN status_overfill_n} {u_regs.status_frame$_DFF_P_}
}

# register inputs moved onto the change's nets
set eco_rewires {
    {u_regs.core_read_data[0]$_DFF_P_} D read_bit0
    {u_regs.core_read_data[1]$_DFF_P_} D read_bit1
    {u_regs.core_read_data[3]$_DFF_P_} D read_bit3
}
