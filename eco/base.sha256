d943426d8da3fbb99a8643db3a090a0ba87b824be49710807a53c8706215d2d4  eco.def of the release run 053, release 3.4 at commit 8d15775 (135 MHz and 115 MHz parts), the layout of run 052, and of the release run 054, release 3.5 at commit dc8c5e3
