# A false path through one slice output, which leaves the pin with no required time
set_false_path -through [get_pins u_slice_3/miss_valid]
