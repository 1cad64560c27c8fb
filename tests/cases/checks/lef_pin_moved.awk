# Moves the first pin shape of the abstract by 0.48 um in x, which the pin comparison must catch
/^ *PIN / { in_pin = 1 }
in_pin && !moved && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.48); $4 = sprintf("%.3f", $4 + 0.48); moved = 1 }
{ print }
