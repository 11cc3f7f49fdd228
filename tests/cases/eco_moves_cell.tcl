# A database edit that moves a register by one site
# fails with: instances moved, resized, added or removed
set moved [[ord::get_db_block] findInst {u_core\/u_register_file\/events\[10\]$_DFF_PN0_}]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
