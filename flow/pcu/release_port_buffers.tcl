# Port buffers may be resized again once global placement is done
foreach name $::port_buffers {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
