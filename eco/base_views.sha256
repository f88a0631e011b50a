2da6765820174aadcc174bb302b98896bc04fb0e39f322992603aa845b1e4a6c  dalry_eca.lef, the abstract of release 1.1 (run 019), written by make views
