1ffd051efdc864b467113aedfa58cc2b8819a1e02444479f736ae13d27bb29c5  build/dalry_eca/eco.def
