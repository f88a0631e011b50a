e7c1af8395712796eebd7f1fcbbb53f51f237331a240d36497929e5e9d37be18  eco.def of run 029, the layout of release 2.0 (135 MHz and 115 MHz parts)
