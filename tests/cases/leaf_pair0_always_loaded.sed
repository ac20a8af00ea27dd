# leaf pair 0's compare register loaded for a pass in either pair
s/^    \.load      (active & !pair),$/    .load      (active),/
