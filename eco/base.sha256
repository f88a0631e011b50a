143cc72ec817bb562198e95b56d94f99f5bcd78c9337bd3cecbdd34d22f8df69  eco.def of the record run 040, release 3.0 on the narrow floorplan (135 MHz and 115 MHz parts)
