/^    - FILLER_1_20 /d
