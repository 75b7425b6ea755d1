# expect: depth_arbiter_shift_sf.sdc is missing or empty
# A view in the list that no session wrote.
rows.append(["depth_arbiter_shift_sf.sdc", "depth_arbiter", "sdc", "shift SF"])
