143cc72ec817bb562198e95b56d94f99f5bcd78c9337bd3cecbdd34d22f8df69  eco.def, the layout of release 3.0 (run 041), rebuilt from commit 3f518e8 by make eco THREADS=6
