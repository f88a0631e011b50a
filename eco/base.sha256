69efbc4f2a9bf8ba87cb6c0c49bf60110bcf36c3028f685eca1f07ec2d652f77  eco.def of the release run 024, release 1.3 at commit 295ceaf
