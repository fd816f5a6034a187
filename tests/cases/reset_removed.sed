# Drop the reset of the core port's read pointer
/^ *read_pointer <= 1'b0;$/d
