5d79cf5ab76a1a2476603bad748f80373d17665d9afd449c6287be2da8874ef9  functional_eco/final.def, the layout of release 1.2 (run 022), rebuilt from commit 732e048 by make functional-eco THREADS=6
