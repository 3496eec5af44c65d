# Scale the coupling of one net in a SPEF file

/^\*NAME_MAP/ { naming = 1 }
/^\*D_NET/ { naming = 0; inside = $2 == index_of_net }
/^\*(CONN|CAP|RES|END)/ { coupling = inside && $1 == "*CAP" }
naming && $2 == net { index_of_net = $1 }
coupling && NF == 4 { $4 = sprintf("%g", $4 * scale) }
{ print }
