465776a692590703c278fe989fc4c6fbef8b1753237523a06eff5a50e32a6be9  eco.def, the layout of release 2.0 (run 034), rebuilt from commit edaf0e4 by make eco THREADS=6
