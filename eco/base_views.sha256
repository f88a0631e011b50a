c11aed34245d97ad79729893f0968a328318d394586fc92adb9f9c2321013561  dalry_eca.lef, the abstract of release 3.0 (run 040), written by make views
e29842dea290efb7044b88bc1c82e5f612add1a126815001c594dfd42d1dbef8  the same without its ANTENNA lines: outline, pins, their order and obstructions
