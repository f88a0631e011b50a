465776a692590703c278fe989fc4c6fbef8b1753237523a06eff5a50e32a6be9  eco.def of the release run 034, release 2.0 at commit edaf0e4 (135 MHz and 115 MHz parts)
