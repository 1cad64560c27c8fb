# Takes out the first LIMIT components whose master matches MASTER (a
# regular expression) and corrects the count line. The DEF is named twice,
# as the count comes ahead of the components.
NR == FNR {
    if ($1 == "COMPONENTS") listing = 1
    else if ($1 == "END" && $2 == "COMPONENTS") listing = 0
    else if (listing && $1 == "-" && $3 ~ MASTER && found < LIMIT) found++
    next
}
$1 == "COMPONENTS" { print $1, $2 - found, ";"; listing = 1; next }
$1 == "END" && $2 == "COMPONENTS" { listing = 0 }
listing && $1 == "-" && $3 ~ MASTER && removed < LIMIT { removed++; next }
{ print }
END {
    if (found == 0) {
        print "no component of " MASTER " to take out" > "/dev/stderr"
        exit 1
    }
}
