set expected {constraints:}
set ::env(SDC_FILE) tests/cases/unmatched_name.sdc
read_constraints
