# deliberate test bug: a run of buffers between a chain input pin's net and one register's data pin
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set register [$block findInst $::env(FAULT_REGISTER)]
if {$register eq "NULL"} { error "delay chain input: no register $::env(FAULT_REGISTER)" }
set data_pin [$register findITerm D]
set net [$data_pin getNet]
if {$net eq "NULL"} { error "delay chain input: $::env(FAULT_REGISTER)/D is not connected" }
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Each buffer is placed on the register, since only timing reads the damaged database.
lassign [$register getLocation] x y
$data_pin disconnect
set driver $net
for {set index 0} {$index < $::env(FAULT_BUFFERS)} {incr index} {
    set buffer [odb::dbInst_create $block $master fault_data_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block fault_data_net_$index]
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $next
    set driver $next
}
$data_pin connect $driver
write_db $::env(FAULT_DB)
puts "delay chain input: $::env(FAULT_BUFFERS) buffers between [$net getName] and $::env(FAULT_REGISTER)/D"
