# Lane configuration that crosses to the rx side as plain levels

s/        \.d({enable_to_rx_q, option_to_rx_q}),/        .d({enable, option}),/
