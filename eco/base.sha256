32f9eb9afb5e6b8827cfaa2f10d18ea93968ba4d5912ba08f6799fccb09be75c  eco.def of the release run 044, release 3.1 at commit aaa3874 (135 MHz and 115 MHz parts), the layout of runs 042 and 043
