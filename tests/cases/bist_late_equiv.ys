# every register's next state and every output of the injector, before and
# after bist_en moved to the last level, read from the folders old and new
read_slang old/ifec_pkg.sv old/injector.sv old/phase_lock.sv old/row_tracker.sv old/cap_ring.sv old/burst_window.sv --top injector
hierarchy -top injector
proc
flatten
opt_clean
select -set state t:$dff %x:+[Q] t:$dff %d
select -set ports x:*
rename -hide w:* @state %d @ports %d
opt_clean
rename injector gold
design -stash gold

read_slang new/ifec_pkg.sv new/injector.sv new/phase_lock.sv new/row_tracker.sv new/cap_ring.sv new/burst_window.sv --top injector
hierarchy -top injector
proc
flatten
opt_clean
select -set state t:$dff %x:+[Q] t:$dff %d
select -set ports x:*
rename -hide w:* @state %d @ports %d
opt_clean
rename injector gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
