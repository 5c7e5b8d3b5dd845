read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

# SYMMETRY
# The top places the partition mirrored (MY, MX, R180), which a LEF macro allows only with a SYMMETRY statement.
set lef [open $::env(VIEW_OUT)]
set text [read $lef]
close $lef
set edited [regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n"]
if { $edited == $text } {
  utl::error FLW 952 "Abstract: no SIZE line in $::env(VIEW_OUT)"
}
set lef [open $::env(VIEW_OUT) w]
puts -nonewline $lef $edited
close $lef
