# Port buffers are free again for repair and detailed placement
foreach name $::port_buffers {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
