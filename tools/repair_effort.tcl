# the layout tool's own trade of cell area for slack in timing repair, for a level or step that sets
# area_per_period; the flow sources this where it repairs
if {[info exists area_per_period]} {
  set_opt_config -area_per_period $area_per_period
}
