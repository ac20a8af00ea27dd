7bf9e0aa5b064e5219184459a7bbc06d  build/release_1.2/base/final.def
ce7759a9b0e8b5d21e20784745c75974  build/release_1.2/strip/final.def
