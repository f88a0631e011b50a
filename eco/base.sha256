2bd2d92f20d05a24e0966f338a196066ee1ca75980fd668082f30f4a567f328a  eco.def of the release run 050, release 3.3 at commit a10c6ed (135 MHz and 115 MHz parts), the layout of run 049
