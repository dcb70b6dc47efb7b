# The global router treats the top routing layer as blocked wherever a block obstructs the layer below it,
# so with M7 on top it would find no track over the banks, which route to M6. The global route therefore
# reaches M8, and an obstruction over the whole die keeps signals off M8, which carries power only.
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set power_layer [[ord::get_db_tech] findLayer M8]
odb::dbObstruction_create $block_db $power_layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal $min_routing_layer-[$power_layer getName] -clock $clock_min_layer-$max_routing_layer
