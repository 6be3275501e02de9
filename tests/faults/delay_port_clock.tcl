# deliberate test bug: a run of buffers between one register and its clock net, in place
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set register [$block findInst $::env(FAULT_REGISTER)]
if {$register eq "NULL"} { error "delay port clock: no register $::env(FAULT_REGISTER)" }
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
if {$leaf eq "NULL"} { error "delay port clock: $::env(FAULT_REGISTER)/CLK is not connected" }
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Each buffer is placed on the register, since only timing reads the damaged database.
lassign [$register getLocation] x y
$clock_pin disconnect
set driver $leaf
for {set index 0} {$index < $::env(FAULT_BUFFERS)} {incr index} {
    set buffer [odb::dbInst_create $block $master fault_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block fault_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    set driver $net
}
$clock_pin connect $driver
write_db $::env(FAULT_DB)
puts "delay port clock: $::env(FAULT_BUFFERS) buffers between [$leaf getName] and $::env(FAULT_REGISTER)/CLK"
