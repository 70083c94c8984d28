# ============================================================================
# synth.ys : stand-alone synthesis of irc_regs for a cell count
# ============================================================================

# Generic cells
read_liberty -lib /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang ../../../rtl/irc_sync.sv ../../../rtl/irc_clock_gate.sv ../../../rtl/irc_regs_handshake.sv ../../../rtl/irc_regs.sv --top irc_regs
synth -top irc_regs -flatten
tee -o ../../../build/irc_regs/synth_generic.txt stat

# ASAP7 cells
dfflibmap -liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
opt_clean
tee -o ../../../build/irc_regs/synth_asap7.txt stat
