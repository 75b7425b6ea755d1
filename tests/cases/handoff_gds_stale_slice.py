# expect: depth_slice in the top GDS lacks content
# A top merged with another build of the slice: one of its M1 shapes is gone.
shapes = layout.cell("depth_slice").shapes(layout.find_layer(db.LayerInfo(19, 0)))
shapes.erase(next(iter(shapes.each())))
