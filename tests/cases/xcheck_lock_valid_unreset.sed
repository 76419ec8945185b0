# Leave lock_valid out of the lock-error register's reset
/lock_valid <= 1'b0;/d
