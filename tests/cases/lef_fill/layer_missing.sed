# the Metal2 obstructions taken out
/^    LAYER Metal2 ;$/,/^     RECT 0 0 120 80 ;$/d
