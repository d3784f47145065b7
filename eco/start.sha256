3bd2d54c825614b22ba6538f4256fdc2e505ad090efffc145fe13742c8e8cb4f  build/flow/final.def
