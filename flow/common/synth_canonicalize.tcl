# Synthesis keeps each state register's own encoding: Yosys would otherwise
# recode the enumerated state machines one-hot under the RTL's bit names,
# which the sign-off comparison with the RTL cannot pair register by register.
setattr -set fsm_encoding {"none"} w:*
