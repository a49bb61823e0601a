# SYNTHESIS
# The settings that both levels' ORFS synthesis shares, included by each level's config.mk.
# The delay script of ABC_AREA = 1 maps faster logic on this kit than the default one.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
