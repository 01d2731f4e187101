[options]
mode prove
depth 1

[engines]
smtbmc z3

[script]
read_slang --top checker_miter rbc_pattern.sv rbc_checker.sv rbc_checker_mutant.sv checker_miter.sv
prep -top checker_miter
setundef -zero -init

[files]
rtl/rbc_pattern.sv
rtl/rbc_checker.sv
$MUTANT_DIR/rbc_checker_mutant.sv
tests/formal/checker_miter.sv
