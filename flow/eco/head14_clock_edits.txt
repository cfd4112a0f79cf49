# Clock edits of run head14 (runs/head14.rst), outside the build: a second pass of
# flow/scripts/eco_edit.py after the edits of flow/eco_edits.txt, with the syntax of that list. They
# run at commit 9dc1dec, where they stand as flow/eco_clock_edits.txt and ECO_EDITS names both lists;
# there the pass stopped with one marker left after eight repair rounds.

# clk spread and clock-net inputs. On run head13's database with the sign-off command's SPEF at the
# aged corner, the clk spread was 108.3 ps: from bank 3's SRAM clock (438.3 ps) to the registers
# of the SRAM corridor behind clkrep_regs_0 (543.2 to 546.6 ps), then u_cell_in's in_clk registers
# behind the repeaters clkrep_in_1, _4, _6 and _7 (516.9 to 528.9 ps); every other register lay
# between 445.4 and 515.8 ps. 123 inputs on clock nets were over 50 ps, 69 of them the BUFx24 loads
# of four nets: clknet_0 of bank 6's and bank 7's capture clocks, of u_llr's difference clock and of
# u_store's out clock.

# The corridor: clkrep_regs_0 hung on clknet_3_0_0_clk_regs behind a 40 um wire among twelve other
# loads (input 51.2 ps). It moves a buffer level up, onto a twin of clkbuf_2_0_0_clk_regs that
# drives it alone. Hung on clknet_2_0_0_clk_regs itself, its 45 um branch made the 142 registers
# under clkbuf_3_1_0_clk_regs 3.6 ps later at FF, and an input hold path from llr_ready then held
# 2.2 ps (a trial route); the twin's input adds only a pin to clknet_1_0_0_clk_regs.
reconnect clkrep_regs_0/A clknet_2_0_0_clk_regs
twin clkbuf_2_0_0_clk_regs clktwin_regs_0 116.0 99.0 clkrep_regs_0/A
# The tree builder's dummy load on the corridor's second leaf only delayed it, which the twin now
# does not need; taking it out also keeps the instance count.
remove clkload7 CKINVDCx10_ASAP7_75t_SL
# With the twin alone the corridor came 55 ps earlier, and the path from u_cell_in.index_q[1] into
# u_store.ce_q[4] on its first leaf held setup by 6.9 ps (a trial route). The repeater and that leaf's
# buffer go back from their SLVT twins to LVT, which takes the path past the worst one of the design
# (+7.25 ps in the what-if on that trial's extraction).
resize clkrep_regs_0 BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L
resize clkbuf_leaf_1_clk_regs BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L

# in_clk: three of the four BUFx4 delay cells in front of u_cell_in's in_clk gate take their SLVT
# twins, about 4 ps each, so every in_clk register comes 13 ps earlier (latest 528.9 to 516.1 ps in
# a what-if on head13's extraction, hold unchanged). With the fourth as well the aged hold fell from
# +24.2 to +22.9 ps there.
resize clock_delay_153 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
resize clock_delay_122 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
resize clock_delay_71 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL

# Bank 3's SRAM clock came 7 ps before every register; BUFx8 in place of the BUFx24 that drives its
# pin alone takes it past the earliest register (445.4 ps; 447.9 ps in the trial route). Its inputs
# held 33 ps at FF.
resize sram_clkbuf_3_3 BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Clock-net inputs: the BUFx24 loads of those four nets become BUFx12 SLVT, half the input
# capacitance. In a trial route of this list (before the two LVT resizes above) on head13's
# database, 123 inputs over 50 ps fell to 73, and FF hold rose from +3.0 to +3.4 ps (the difference
# clock's registers, which capture the worst hold path, come earlier).
# Bank 7's clkbuf_4_3_0 keeps its BUFx24: resized, it clocks rd_word[84] earlier, and that
# register's scan path into bank 3's rd_word[93] then held 1.4 ps at FF. The difference clock's
# clkbuf_4_2_0 and the out clock's clkbuf_4_5_0 keep theirs too: resized, each left a marker at its
# new output pin against a held net (a clock trunk, a data net) that three repair rounds of a trial
# route did not clear.
resize clock_split_14 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clock_split_13 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clock_split_12 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clock_split_11 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_15_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_14_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_13_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_12_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_11_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_10_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_9_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_8_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_7_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_6_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_5_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_4_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_3_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_2_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_1_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_0_0_u_store.g_bank\[6\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clock_split_21 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clock_split_16 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clock_split_15 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_15_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_14_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_13_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_12_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_11_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_10_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_9_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_8_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_7_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_6_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_5_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_4_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_2_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_1_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_0_0_u_store.g_bank\[7\].u_bank.capture_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_15_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_14_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_13_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_12_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_11_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_10_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_9_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_8_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_7_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_6_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_5_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_4_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_3_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_1_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_0_0_u_llr.difference_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_15_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_14_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_13_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_12_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_11_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_10_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_9_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_8_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_7_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_6_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_4_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_3_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_2_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_1_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
resize clkbuf_4_0_0_u_store.out_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
