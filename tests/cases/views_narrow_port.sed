# Netlist with the ingress head one bit narrower
s/^ input \[511:0\] in_head;$/ input [510:0] in_head;/
