68183eeed1a1f768d2e8560ebaacc68edf941da888c32b40d70d86e48116ce23  build/xsenc/final.odb
