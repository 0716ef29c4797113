# fails: used_spares
# a map that names its first spare on a second row as well
lappend eco_rows [lindex $eco_rows 0]
