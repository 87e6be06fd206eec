set expected {chain 0 is planned on clk_core and holds flops of}
set block [ord::get_db_block]
set core_first [lindex [scan_loads [[$block findBTerm {scan_in[0]}] getNet]] 0]
set otn_first [lindex [scan_loads [[$block findBTerm {scan_in[8]}] getNet]] 0]
set core_net [$core_first getNet]
set otn_net [$otn_first getNet]
$core_first disconnect
$otn_first disconnect
$core_first connect $otn_net
$otn_first connect $core_net
