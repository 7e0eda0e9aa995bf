set plan_dir $::env(FLOORPLAN_DIR)
file mkdir $plan_dir

# outline and floorplan from the measured cell area, or in a frozen outline
set outline {}
if { [env_var_exists_and_non_empty FLOORPLAN_OUTLINE] } {
  set outline [list --outline {*}$::env(FLOORPLAN_OUTLINE)]
}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) [file dirname [info script]]/floorplan.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --top $::env(DESIGN_NAME) \
  --lef {*}$lefs \
  --site $::env(PLACE_SITE) \
  --utilization $::env(FLOORPLAN_UTILIZATION) \
  --aspect $::env(FLOORPLAN_ASPECT) \
  {*}$outline \
  --halo $::env(MACRO_ROWS_HALO_X) \
  --hold-buffers $::env(HOLD_BUFFERS_PER_INPUT) \
  --hold-buffer $::env(HOLD_BUF_CELL) \
  --spare-cells {*}$::env(SPARE_CELLS) \
  --spare-share $::env(SPARE_SHARE) \
  --out $plan_dir >@ stdout 2>@ stderr

source $plan_dir/plan.tcl
set ::env(DIE_AREA) $::plan_die
set ::env(CORE_AREA) $::plan_die
