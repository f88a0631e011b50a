32f9eb9afb5e6b8827cfaa2f10d18ea93968ba4d5912ba08f6799fccb09be75c  eco.def, the layout of release 3.2 (run 046), which is release 3.1's before the fill stage, rebuilt from commit 7e4cb6a by make eco THREADS=6
