# Adds the partition pins rst_core_clr_n and rst_core_sync_n on the east edge above test_mode,
# the two free Metal3 tracks there; move=1 also moves rst_core_n by 0.48 um in y
function pin(name, y) {
    print "  PIN " name
    print "    DIRECTION INPUT ;"
    print "    USE SIGNAL ;"
    print "    PORT"
    print "      LAYER Metal3 ;"
    printf "        RECT  1514.16 %.2f 1514.88 %.2f ;\n", y, y + 0.2
    print "    END"
    print "  END " name
}
$1 == "PIN" && $2 == "rst_core_n" { pin("rst_core_clr_n", 204.02); in_reset = 1 }
in_reset && move && $1 == "RECT" { $3 = sprintf("%.2f", $3 + 0.48); $5 = sprintf("%.2f", $5 + 0.48) }
{ print }
$1 == "END" && $2 == "rst_core_n" { pin("rst_core_sync_n", 205.7); in_reset = 0 }
