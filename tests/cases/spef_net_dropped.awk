# ----------------------------------------------------------------------------
# spef_net_dropped.awk : SPEF without the parasitics of in_data[40]
# ----------------------------------------------------------------------------

$1 ~ /^\*[0-9]+$/ && $2 == "in_data[40]" { dropped = $1 }
$1 == "*D_NET" { skipping = ($2 == dropped) }
!skipping { print }
$1 == "*END" { skipping = 0 }
