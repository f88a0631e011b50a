d943426d8da3fbb99a8643db3a090a0ba87b824be49710807a53c8706215d2d4  eco.def, the layout of release 3.4 (run 053), rebuilt from commit 8d15775 by make eco THREADS=6
