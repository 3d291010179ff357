# Proof that bit 24 of range_below never decides the range check

# Every value of the cut stage's differences and line momenta is allowed,
# which covers more than the feeder can produce.
read_verilog -sv tests/cases/range_below_bit24.sv
prep -top range_below_bit24
flatten
sat -prove below_kept below_cleared -verify -show-inputs
