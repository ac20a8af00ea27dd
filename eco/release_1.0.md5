77c6613a780bf3df6539cf8ccc8a1ac8  build/base/final.def
04ffe08c7254a00bad74200d61102b2f  build/strip/final.def
