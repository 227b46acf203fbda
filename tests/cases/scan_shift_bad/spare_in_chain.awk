# report spare flop spare_00_dff_0 as one more flop at the end of chain 7
$1 == 7 && $2 ~ /^[0-9]+$/ && $2 + 0 >= last7 { last7 = $2 + 0; clock = $4 }
{ print }

END { print 7, last7 + 1, "spare_00_dff_0", clock }
