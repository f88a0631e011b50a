75abd702aaf0c1b605f82497d1e94fa1bec98b19ca6ce3e795a552b6c0abf8be  metal_eco/final.def, the layout of release 1.4 (run 026), rebuilt from commit ee9616c by make metal-eco THREADS=6
