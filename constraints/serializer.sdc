# the serializer samples on fmt_clk and needs the word ahead of its edge
if {$constraint_mode eq "func10g"} {
  set serializer_setup 5.6
} else {
  set serializer_setup 11.2
}
set serializer_outputs [get_ports {ser_word[*] ser_valid ser_first}]
set outside [at_mean_arrival fmt_clk]
set_output_delay {*}$outside -max $serializer_setup $serializer_outputs
set_output_delay {*}$outside -min 0.0 $serializer_outputs
