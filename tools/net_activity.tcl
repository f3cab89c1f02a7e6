# Net activity from a dump

# Read a dump of nets, giving each net's activity to every pin on it
proc read_net_activity {scope vcd} {
    read_vcd -scope $scope -nets $vcd
}
