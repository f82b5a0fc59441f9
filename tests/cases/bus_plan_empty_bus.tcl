# Pass-through counted by a pattern that names no port
dict set buses pass_through bits {ports {pt_wide_*}}
