# Arrays are mapped to flip-flops before synthesis proper, without folding the address register
# into the read ports (memory_dff). Folded, memory_map rebuilds every read port with an unnamed
# copy of the pointer register, which the sign-off rtl check cannot pair with the RTL register.
yosys proc
yosys memory -nordff
