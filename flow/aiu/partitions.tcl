# Timing views of both kinds of partition, and their abstracts where the floorplan asks for them

proc read_partitions {{abstracts 0}} {
  foreach {kind dir} [list aiu_chan $::env(CHAN_DIR) aiu_port $::env(PORT_DIR)] {
    if {$abstracts} {
      read_lef $dir/$kind.lef
    }
    foreach corner $::corners {
      read_liberty -corner $corner $dir/${kind}_$corner.lib
    }
  }
}
