source constraints/func.sdc

# bist_en is timed as a clk input in both modes, so the march paths through
# the bist muxes are timed in func as well and this mode adds no constraint
