1c7bea49000badd7ba5687fa18de1650  build/release_1.1/base/final.def
01f5113fc50e1f728ccb178b860a8e8c  build/release_1.1/strip/final.def
