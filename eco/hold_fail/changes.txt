# Release 2.2, hold fail: the connections that the metal-only change makes on release 2.1's
# routed database, in order. No cell is added, removed, moved or resized.
#
#   move PIN DRIVER      PIN leaves its net and joins the net of the driver pin DRIVER, which
#                        gets a new net if it has none
#   redrive PIN OTHER    the net of driver pin PIN moves to driver pin OTHER, whose own net
#                        (if any) moves to PIN, so that the net keeps its wire to its loads
#
# Each tap is the nearest net of its signal with a free load, and of two near ones the one that
# runs on Metal1 to Metal3 only. The address decode and the net into pass_fail's flop run on
# Metal4, so the change needs Via3 on both and 34 um more Metal4 on the second.

# cluster spare_regs: HOLD_FAIL, RUN_OPTIONS bit 1, and its read term
move u_core.spare_regs.spare_clock_gate/CLK      clkbuf_leaf_97_clk_tree8206/X                   # core clock, leaf 97 (7 sinks)
move u_core.spare_regs.spare_clock_gate/GATE     _27348_/Y                                       # accepted write of 0x12, STOP_ON_FAIL's load
move u_core.spare_regs.spare_clock_gate/SCE      rebuffer5750/X                                  # test_mode
move u_core.spare_regs.spare_flop_0/D            rebuffer2039/X                                  # write data bit 1
move u_core.spare_regs.spare_flop_0/RESET_B      rebuffer5473/X                                  # core reset
move u_core.spare_regs.spare_flop_0/SCE          rebuffer6442/X                                  # scan enable
move u_core.spare_regs.spare_flop_0/SCD          u_core.u_regs.prog_load$_DFF_PN0_/Q             # chain: after prog_load (leaf 97)
move u_core.u_parallel.ending$_DFFE_PN0P_/SCD    u_core.spare_regs.spare_flop_0/Q                # chain: before ending (leaf 97), leaves prog_load
move u_core.spare_regs.spare_nand2_0/A           _21985_/Y                                       # address 0x12
move u_core.spare_regs.spare_nand2_0/B           u_core.spare_regs.spare_flop_0/Q                # HOLD_FAIL
move u_core.spare_regs.spare_nor2_0/A            u_core.spare_regs.spare_nand2_0/Y
move u_core.spare_regs.spare_nor2_0/B            _17307_/Y                                       # fail-log read answer
move u_core.spare_regs.spare_nor2_1/A            _22062_/Y                                       # release 2.1's read data bit 1
move u_core.spare_regs.spare_nor2_1/B            u_core.spare_regs.spare_nor2_0/Y
move u_core.spare_regs.spare_inv_0/A             u_core.spare_regs.spare_nor2_1/Y
move u_core.u_regs.reg_rdata[1]$_DFF_PN0_/D      u_core.spare_regs.spare_inv_0/Y                 # leaves _22062_/Y

# cluster spare_spi: the held fail, and its term in the pass_fail path
redrive rebuffer573/X                            u_core.spare_spi.spare_inv_1/Y                  # the net to pass_fail's flop takes the new driver
move u_core.spare_spi.spare_nor2_2/A             rebuffer573/X                                   # failing compare, buffered
move u_core.spare_spi.spare_nor2_2/B             u_core.spare_spi.spare_flop_0/Q                 # held fail
move u_core.spare_spi.spare_inv_1/A              u_core.spare_spi.spare_nor2_2/Y
move u_core.spare_spi.spare_inv_0/A              u_core.spare_regs.spare_flop_0/Q                # HOLD_FAIL
move u_core.spare_spi.spare_nor2_0/A             rebuffer573/X                                   # failing compare, buffered
move u_core.spare_spi.spare_nor2_0/B             u_core.u_regs.start$_DFF_PN0_/Q                 # start pulse
move u_core.spare_spi.spare_nand2_1/A            u_core.spare_spi.spare_flop_0/Q                 # held fail
move u_core.spare_spi.spare_nand2_1/B            u_core.spare_spi.spare_flop_0/Q                 # held fail, the gate as an inverter
move u_core.spare_spi.spare_nand2_0/A            u_core.spare_spi.spare_nor2_0/Y
move u_core.spare_spi.spare_nand2_0/B            u_core.spare_spi.spare_nand2_1/Y                # held fail inverted
move u_core.spare_spi.spare_nor2_1/A             u_core.spare_spi.spare_inv_0/Y
move u_core.spare_spi.spare_nor2_1/B             u_core.u_regs.start$_DFF_PN0_/Q                 # start pulse
move u_core.spare_spi.spare_clock_gate/CLK       clkbuf_leaf_101_clk_tree8206/X                  # core clock, leaf 101 (6 sinks)
move u_core.spare_spi.spare_clock_gate/GATE      u_core.spare_spi.spare_nand2_0/Y                # load: fail, start or held fail
move u_core.spare_spi.spare_clock_gate/SCE       rebuffer61/X                                    # test_mode
move u_core.spare_spi.spare_flop_0/D             u_core.spare_spi.spare_nor2_1/Y                 # HOLD_FAIL and no start pulse
move u_core.spare_spi.spare_flop_0/RESET_B       load_slew8598/X                                 # core reset
move u_core.spare_spi.spare_flop_0/SCE           fanout9648/X                                    # scan enable
move u_core.spare_spi.spare_flop_0/SCD           u_core.u_spi.read_seen$_DFFE_PN0P_/Q            # chain: after read_seen (leaf 101)
move u_core.u_parallel.repeat_max[11]$_DFF_PN0_/SCD u_core.spare_spi.spare_flop_0/Q             # chain: before repeat_max[11], leaves read_seen

# REVISION 0x202: bit 0 to its tie-low, bit 1 to its tie-high
redrive u_core.revision_cells.g_bit[0].revision_high/L_HI  u_core.revision_cells.g_bit[0].revision_low/L_LO
redrive u_core.revision_cells.g_bit[1].revision_low/L_LO   u_core.revision_cells.g_bit[1].revision_high/L_HI
