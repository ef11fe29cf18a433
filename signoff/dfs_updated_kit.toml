# dfs: the updated kit, which the ECO builds share

# Updated kit: Liberty without the banned cells and extraction rules with
# 12% more capacitance on M1 to M7, written by eco/update_kit.py
[[corner]]
name = "SS"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_?VT_SS_nldm_2*", "build/kit/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_?VT_TT_nldm_2*", "build/kit/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_?VT_FF_nldm_2*", "build/kit/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*"]
rcx = "build/kit/rcx_patterns.rules"

# The banned cells' abstracts let the frozen comparison read the start,
# which holds banned cells; the final layout must hold none (make check-banned)
[platform]
lef = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/kit/lef/banned_cells.lef"]
