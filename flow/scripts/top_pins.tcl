# TOP PINS
# North: clock, reset and the rasterizer over the north end of the spine.
# South: dispatch and shader return over its south end. West: the sensor clock
# and flags through the channel between the west slices. East: scan and test
# through the channel between the east slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc bbox_um { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
lassign [bbox_um u_slice0] - west_channel_y1 spine_x0 -
lassign [bbox_um u_slice1] spine_x1 east_channel_y1 - -
lassign [bbox_um u_slice2] - - - west_channel_y0
lassign [bbox_um u_slice3] - - - east_channel_y0
set spine [format "%.2f-%.2f" [expr { $spine_x0 + 1.0 }] [expr { $spine_x1 - 1.0 }]]

set_io_pin_constraint -region top:$spine -pin_names [get_ports {clk rst_n rast_*}]
set_io_pin_constraint -region bottom:$spine -pin_names [get_ports {disp_* shd_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr { $west_channel_y0 + 1.0 }] [expr { $west_channel_y1 - 1.0 }]] \
  -pin_names [get_ports {sensor_clk sensor_rst_n throttle_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr { $east_channel_y0 + 1.0 }] [expr { $east_channel_y1 - 1.0 }]] \
  -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
