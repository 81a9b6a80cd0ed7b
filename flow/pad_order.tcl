# PAD ORDER
# Rows run south to north on the west and east sides and west to east on the north and south
# sides. A signal pad is named by its port, a supply pad by its instance. Each group is centred
# on its anchor, a fraction of the row or a point of the macro plan.
set pad_groups(west) {
  {row_centre {
    u_pad_iovss_west_1 u_pad_iovdd_west_1
    lane1_data[0] lane1_data[1] lane1_data[2] lane1_data[3] lane1_data[4] lane1_data[5]
    lane1_clk
    lane1_data[6] lane1_data[7] lane1_data[8] lane1_data[9] lane1_data[10] lane1_data[11]
    lane0_data[0] lane0_data[1] lane0_data[2] lane0_data[3] lane0_data[4] lane0_data[5]
    lane0_clk
    lane0_data[6] lane0_data[7] lane0_data[8] lane0_data[9] lane0_data[10] lane0_data[11]
    u_pad_iovdd_west_0 u_pad_iovss_west_0
  }}
}

set pad_groups(north) {
  {0.2 {u_pad_vdd_north_0 u_pad_vss_north_0}}
  {top_gap {
    test_mode scan_en rst_n frame_start
    clk_core
    frame_done ring_clk ring_in ring_out
  }}
  {0.8 {u_pad_iovdd_north_0 u_pad_iovss_north_0 u_pad_vdd_north_1 u_pad_vss_north_1}}
}

set pad_groups(east) {
  {0.15 {u_pad_vdd_east_0 u_pad_vss_east_0}}
  {state_channel {
    depth_data[0] depth_data[1] depth_data[2] depth_data[3]
    depth_clk
    depth_data[4] depth_data[5] depth_data[6] depth_data[7] depth_valid
  }}
  {0.85 {u_pad_iovdd_east_0 u_pad_iovss_east_0}}
}

set pad_groups(south) {
  {0.25 {u_pad_vdd_south_0 u_pad_vss_south_0}}
  {0.5 {u_pad_iovdd_south_0 u_pad_iovss_south_0}}
  {0.75 {u_pad_vdd_south_1 u_pad_vss_south_1}}
}

# Supply pad names begin with u_pad_. A spacer stands between a supply pad and any pad it
# would otherwise abut, because some of the kit's supply pads break its rules when abutted.
proc group_spacers {names} {
  set spacers 0
  foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
    if {[string match u_pad_* $left] || [string match u_pad_* $right]} {
      incr spacers
    }
  }
  return $spacers
}
