# the flow holds test_mode by case analysis, and repair_design then skips its net, which runs to every slice
# freed here, it gets a buffer tree for its slew, and the next stage reads the constraints again
unset_case_analysis [get_ports test_mode]
puts "resize: test_mode free for repair_design"
