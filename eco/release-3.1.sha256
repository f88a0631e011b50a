32f9eb9afb5e6b8827cfaa2f10d18ea93968ba4d5912ba08f6799fccb09be75c  eco.def, the layout of release 3.1 (run 044), rebuilt from commit aaa3874 by make eco THREADS=6
