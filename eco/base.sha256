143cc72ec817bb562198e95b56d94f99f5bcd78c9337bd3cecbdd34d22f8df69  eco.def of the release run 041, release 3.0 at commit 3f518e8 (135 MHz and 115 MHz parts), the layout of runs 039 and 040
