source [file dirname [info script]]/load.tcl
source $flow_dir/settings/place.tcl

open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# units that the data flow alone would pull elsewhere are held to their zones
foreach {unit fence} $unit_fences {
    lassign $fence pattern zone_list
    set region [odb::dbRegion_create [ord::get_db_block] $unit]
    $region setRegionType INCLUSIVE
    foreach zone $zone_list {
        lassign [zone_box $zone] x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $unit]
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "fence $unit: $members cells in [join $zone_list {, }]"
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage
