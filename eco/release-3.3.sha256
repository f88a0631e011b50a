2bd2d92f20d05a24e0966f338a196066ee1ca75980fd668082f30f4a567f328a  eco.def, the layout of release 3.3 (run 050), rebuilt from commit a10c6ed by make eco THREADS=6
