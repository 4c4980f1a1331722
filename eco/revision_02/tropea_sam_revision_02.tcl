# REVISION 0x02
# IRQ_STATUS[2] idle and its enable IRQ_ENABLE[2], from spare cluster apb_0, and ID[7:0] raised to
# 0x02. The nets tapped are those of the Release 1.5 netlist (build r25), named as in its final.v.
set cluster spare_apb_0

# ID[7:0]: bit 0 from tie-high to tie-low, bit 1 from tie-low to tie-high
connect_pin {_15091_/A1} {u_apb.u_revision.g_bit\[0\].low}
connect_pin {_15080_/A} {u_apb.u_revision.g_bit\[1\].high}

# IRQ_ENABLE[2]
# The register resets to 0 on the APB reset and is written through the strobe of bits 1:0, which is
# low in the cycle that writes IRQ_ENABLE (_05806_).
foreach name {irq_enable_2 irq_enable_2_next} {
  add_net revision_02_$name
}
connect_pin ${cluster}_mux2_1_0/A0 net7180
connect_pin ${cluster}_mux2_1_0/A1 revision_02_irq_enable_2
connect_pin ${cluster}_mux2_1_0/S _05806_
connect_pin ${cluster}_mux2_1_0/X revision_02_irq_enable_2_next
connect_pin ${cluster}_sdfrbpq_1_0/D revision_02_irq_enable_2_next
connect_pin ${cluster}_sdfrbpq_1_0/RESET_B apb_rst_n
connect_pin ${cluster}_sdfrbpq_1_0/Q revision_02_irq_enable_2

# Scan: the register joins the APB chain between the core-in-reset synchronizer's first stage and
# req_wdata[2], both within 15 um.
connect_pin ${cluster}_sdfrbpq_1_0/SCD {u_apb.u_core_reset_sync.stage1}
connect_pin ${cluster}_sdfrbpq_1_0/SCE net11469
connect_pin {u_apb.req_wdata\[2\]$_DFFE_PP_/SCD} revision_02_irq_enable_2

# STATUS.idle
foreach name {idle_seen_n idle_status} {
  add_net revision_02_$name
}
connect_pin ${cluster}_inv_2_0/A {u_apb.idle_seen}
connect_pin ${cluster}_inv_2_0/Y revision_02_idle_seen_n
connect_pin ${cluster}_nor2_1_0/A revision_02_idle_seen_n
connect_pin ${cluster}_nor2_1_0/B {u_apb.core_reset_seen}
connect_pin ${cluster}_nor2_1_0/Y revision_02_idle_status

# irq
# A NOR with one input left on its tie serves as the inverter.
foreach name {irq_next_n irq_next} {
  add_net revision_02_$name
}
connect_pin ${cluster}_a21oi_1_0/A1 revision_02_irq_enable_2
connect_pin ${cluster}_a21oi_1_0/A2 revision_02_idle_status
connect_pin ${cluster}_a21oi_1_0/B1 _00001_
connect_pin ${cluster}_a21oi_1_0/Y revision_02_irq_next_n
connect_pin ${cluster}_nor2_1_1/A revision_02_irq_next_n
connect_pin ${cluster}_nor2_1_1/Y revision_02_irq_next
connect_pin {u_apb.irq$_DFF_PN0_/D} revision_02_irq_next

# apb_rdata[2]
# Bit 2 of words 4 and 5 on a local read (_09914_ with apb_addr[4]), selected by apb_addr[2], ORed
# into the released D logic at its inverted form _09924_. The inverter that drove D is left with
# an open output.
foreach name {word_select word word_n read_next} {
  add_net revision_02_$name
}
connect_pin ${cluster}_nand2_1_0/A _09914_
connect_pin ${cluster}_nand2_1_0/B net11878
connect_pin ${cluster}_nand2_1_0/Y revision_02_word_select
connect_pin ${cluster}_mux2_1_1/A0 revision_02_idle_status
connect_pin ${cluster}_mux2_1_1/A1 revision_02_irq_enable_2
connect_pin ${cluster}_mux2_1_1/S net7148
connect_pin ${cluster}_mux2_1_1/X revision_02_word
connect_pin ${cluster}_inv_2_1/A revision_02_word
connect_pin ${cluster}_inv_2_1/Y revision_02_word_n
connect_pin ${cluster}_o21ai_1_0/A1 revision_02_word_select
connect_pin ${cluster}_o21ai_1_0/A2 revision_02_word_n
connect_pin ${cluster}_o21ai_1_0/B1 _09924_
connect_pin ${cluster}_o21ai_1_0/Y revision_02_read_next
connect_pin {u_apb.apb_rdata\[2\]$_DFF_PN0_/D} revision_02_read_next
