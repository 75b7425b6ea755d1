# expect: thermal_droop_sensor has content
# A sensor cell that carries layout, where the sensor must stay a black box.
sensor = layout.cell("thermal_droop_sensor")
sensor.shapes(layout.layer(db.LayerInfo(19, 0))).insert(db.Box(0, 0, 4000, 4000))
