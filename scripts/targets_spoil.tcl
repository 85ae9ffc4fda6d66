# A copy of a database with a square die, for the targets check to fail on
# Environment: SPOIL_DB, SPOIL_OUT.

read_db $::env(SPOIL_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]
$block setDieArea $square

write_db $::env(SPOIL_OUT)
