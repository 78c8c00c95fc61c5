# Copy of a database with one register group moved, for the bus plan check's negative test
# Env: BUSPLAN_INPUT, BUSPLAN_OUTPUT, BUSPLAN_PATTERN (brackets literal, * wild), BUSPLAN_SHIFT_UM (x y)
read_db $::env(BUSPLAN_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $::env(BUSPLAN_SHIFT_UM) { expr {round($value * $dbu)} }] shift_x shift_y
set pattern [string map {[ \\[ ] \\]} $::env(BUSPLAN_PATTERN)]

# The moved cells are left where they land, overlaps and all: only their
# positions are read.
set moved 0
foreach inst [$block getInsts] {
  if {![string match {DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} continue
  if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  incr moved
}
if {$moved == 0} {
  error "no flop matches $::env(BUSPLAN_PATTERN)"
}
puts "moved $moved flops by ($::env(BUSPLAN_SHIFT_UM)) um"
write_db $::env(BUSPLAN_OUTPUT)
