set expected {stands in a row that does not end at the east core edge}
set buffer_field_start east
