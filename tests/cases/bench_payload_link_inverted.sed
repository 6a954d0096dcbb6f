s/^      \.en   (write_row\[i\]),$/      .en   ((i == 195) ? !write_row[i] : write_row[i]),/
