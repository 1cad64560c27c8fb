#!/bin/sh
# Copy of an RTL folder in which one event counter of the register map wraps
# from 16'hFFFF to 0 instead of stopping there.
# Usage: tests/wrap_counter.sh dropped|marked|refused|collisions FROM TO
set -eu

counter=$1
from=$2
to=$3
case $counter in
    dropped|marked|refused|collisions) ;;
    *) echo "WRAP FAIL: no counter $counter"; exit 1 ;;
esac

rm -rf "$to"
mkdir -p "$to"
cp "$from"/*.v "$to"/

# the counter without its stop, under a name of its own
sed -e 's/^module event_counter (/module event_counter_wrap (/' \
    -e 's/else if (pulse & ~&count)/else if (pulse)/' \
    "$from/event_counter.v" > "$to/event_counter_wrap.v"
sed -i "s/^event_counter u_$counter (/event_counter_wrap u_$counter (/" "$to/reg_map.v"

# An edit that found nothing would leave a saturating copy, so each must have
# been made exactly once.
[ "$(grep -c '^module event_counter_wrap (' "$to/event_counter_wrap.v")" -eq 1 ] &&
    [ "$(grep -c 'else if (pulse)$' "$to/event_counter_wrap.v")" -eq 1 ] &&
    [ "$(grep -c '~&count' "$to/event_counter_wrap.v")" -eq 0 ] &&
    [ "$(grep -c "^event_counter_wrap u_$counter (" "$to/reg_map.v")" -eq 1 ] ||
    { echo "WRAP FAIL: the edits of $counter were not made once each in $to"; exit 1; }
echo "$to: u_$counter wraps"
