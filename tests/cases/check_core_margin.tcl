set expected {the core does not stand 3.0 um inside the die}
set core_margin 3.0
