# Abstract with one ingress pin moved 0.5 um along the west edge

$1 == "PIN" && $2 == "in_head[5]" { inside = 1 }
inside && $1 == "RECT" { $3 += 0.5; $5 += 0.5 }
inside && $1 == "END" && $2 == "in_head[5]" { inside = 0 }
{ print }
