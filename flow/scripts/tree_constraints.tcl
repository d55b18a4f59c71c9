# Constraints with the tree built, on estimated wires

# Estimate the wires before the constraints are read
# The port budgets take the mean arrival at the registers when the file is read, so the tree's wires must
# be estimated first. Clock wires are estimated on M5, where the trunk runs.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the constraints with the tree built
set ::clock_tree_built 1
source flow/scripts/constraints.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
