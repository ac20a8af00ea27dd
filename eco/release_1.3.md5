e19401cc87b53f06017f6d0f42f19dbc  build/1250/base/final.def
8e47e62b081c111ebd4a61d8230e5fd7  build/1250/strip/final.def
