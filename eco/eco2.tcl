# ECO 2 settings

set eco_name eco2

# Spares wired in
# Each entry is a spare, then its pins and the nets that they join. Inputs
# take the copy of a signal with room under the kit's fanout limit of 8. The
# M logic sits in spare_bist_c5r0 beside the inverted data bits, and the G
# logic in spare_tracking_c1r0, spare_arbiter_c6r0 and spare_ingest_c0r1,
# so that every logic cell keeps an unused spare of every kind within 200 um
# (doc/plan.rst, ECO 2).
set eco_spares {
  spare_bist_c5r0_nor2_1_0 {
    A u_core.u_registers._0252_
    B net60534
    Y eco2_data_slots_write
  }
  spare_bist_c5r0_o21ai_1_0 {
    A1 net60530
    A2 net60533
    B1 u_core._2585_
    Y eco2_data_slots_1
  }
  spare_bist_c5r0_mux2_1_0 {
    A0 u_core._2587_
    A1 u_core._2589_
    S u_core._2587_
    X eco2_data_slots_high_clear
  }
  spare_bist_c5r0_a21oi_1_0 {
    A1 u_core._2585_
    A2 eco2_data_slots_high_clear
    B1 u_core._2583_
    Y eco2_data_slots_0
  }
  spare_arbiter_c6r0_nand2_1_0 {
    A net64248
    B eco2_guard_4_low
    Y eco2_guard_slots_1
  }
  spare_tracking_c1r0_mux2_1_0 {
    A0 u_core._1537_
    A1 u_core._1539_
    S u_core._1539_
    X eco2_guard_slots_2
  }
  spare_tracking_c1r0_inv_1_0 {
    A net60282
    Y eco2_guard_3_low
  }
  spare_tracking_c1r0_nand2_1_0 {
    A eco2_guard_3_low
    B eco2_guard_4_low
    Y eco2_guard_slots_3
  }
  spare_tracking_c1r0_nor2_1_0 {
    A u_core._2770_
    B net60283
    Y eco2_guard_0_4_clear
  }
  spare_ingest_c0r1_nand2_1_0 {
    A u_core.u_registers._0218_
    B eco2_guard_3_low
    Y eco2_guard_2_3_set
  }
  spare_tracking_c1r0_o21ai_1_0 {
    A1 u_core._2768_
    A2 eco2_guard_2_3_set
    B1 eco2_guard_0_4_clear
    Y eco2_guard_slots_0
  }
}

# Design pins moved to new nets
# Each load-select pin of data_slots[3:0] takes the write strobe gated by
# bit 4, each data pin of guard_slots[3:0] its clamped bit, and the data pin
# of guard_slots[4] the hold select, so that a write loads 0 there. Bit 0 of
# M then reaches its register only through the A21OI, so the buffer that
# drove it is taken to repeat the inverted bit 4 of G to the far NAND2s.
set eco_pins {
  load_slew60526 A net64185
  load_slew60526 X eco2_guard_4_low
  u_core.u_registers._0590_ B1 eco2_data_slots_0
  u_core.u_registers._0590_ B2 eco2_data_slots_write
  u_core.u_registers._0594_ B1 eco2_data_slots_1
  u_core.u_registers._0594_ B2 eco2_data_slots_write
  u_core.u_registers._0596_ B2 eco2_data_slots_write
  u_core.u_registers._0598_ B2 eco2_data_slots_write
  u_core.u_registers._0601_ B1 eco2_guard_slots_0
  u_core.u_registers._0603_ B1 eco2_guard_slots_1
  u_core.u_registers._0605_ B1 eco2_guard_slots_2
  u_core.u_registers._0606_ B1 eco2_guard_slots_3
  u_core.u_registers._0608_ B1 u_core.u_registers._0252_
}
