read_db $::env(RESULTS_DIR)/$::env(LEF_STAGE).odb

# Block every routing layer of the block over its core before the abstract is
# written. From a floorplan the layers are not occupied yet, and the top must
# never route below the block's top layer across it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
