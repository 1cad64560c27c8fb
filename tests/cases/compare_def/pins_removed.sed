/^PINS /,/^END PINS$/d
