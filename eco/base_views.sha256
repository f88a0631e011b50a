2da6765820174aadcc174bb302b98896bc04fb0e39f322992603aa845b1e4a6c  dalry_eca.lef, the abstract of releases 1.1 and 1.2 (runs 019 and 022), written by make views
7c16b02ef0746b12c77dc7dbbe4bfe83428440ee944ff11fd78da222566e0202  the same without its ANTENNA lines: outline, pins, their order and obstructions
